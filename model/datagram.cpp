// Readout and register datagrams
#include "merger_model.h"

namespace merger {

namespace {

void put16(std::vector<uint8_t>& bytes, uint32_t value)
{
    bytes.push_back(uint8_t(value >> 8));
    bytes.push_back(uint8_t(value));
}

void put24(std::vector<uint8_t>& bytes, uint32_t value)
{
    bytes.push_back(uint8_t(value >> 16));
    put16(bytes, value);
}

void put32(std::vector<uint8_t>& bytes, uint32_t value)
{
    put16(bytes, value >> 16);
    put16(bytes, value);
}

uint32_t get16(const uint8_t* bytes)
{
    return uint32_t(bytes[0]) << 8 | bytes[1];
}

uint32_t get24(const uint8_t* bytes)
{
    return uint32_t(bytes[0]) << 16 | get16(bytes + 1);
}

uint32_t get32(const uint8_t* bytes)
{
    return get16(bytes) << 16 | get16(bytes + 2);
}

}  // namespace

std::vector<uint8_t> encode_readout(const ReadoutEvent& event)
{
    std::vector<uint8_t> bytes;
    bytes.reserve(readout_bytes);
    put16(bytes, readout_magic);
    bytes.push_back(1);
    bytes.push_back(readout_type);
    put32(bytes, event.event_counter);
    put16(bytes, event.restart_count);
    put16(bytes, event.flags);
    put16(bytes, event.bcn);
    put16(bytes, event.orbit);
    for (uint32_t word : event.frame)
        put32(bytes, word);
    for (uint32_t word : event.record)
        put32(bytes, word);
    return bytes;
}

bool decode_readout(const uint8_t* bytes, size_t length, ReadoutEvent& event)
{
    if (length != size_t(readout_bytes) || get16(bytes) != readout_magic || bytes[2] != 1 || bytes[3] != readout_type)
        return false;

    event.event_counter = get32(bytes + 4);
    event.restart_count = uint16_t(get16(bytes + 8));
    event.flags = uint16_t(get16(bytes + 10));
    event.bcn = uint16_t(get16(bytes + 12));
    event.orbit = uint16_t(get16(bytes + 14));
    for (int w = 0; w < frame_words; ++w)
        event.frame[w] = get32(bytes + 16 + 4 * w);
    for (int w = 0; w < record_words; ++w)
        event.record[w] = get32(bytes + 80 + 4 * w);
    return true;
}

std::vector<uint8_t> encode_register(const RegisterDatagram& datagram)
{
    std::vector<uint8_t> bytes;
    put16(bytes, register_magic);
    bytes.push_back(datagram.version);
    bytes.push_back(datagram.type);
    put16(bytes, datagram.session);
    put16(bytes, datagram.sequence);

    if (datagram.type == type_request || datagram.type == type_response) {
        put16(bytes, uint32_t(datagram.operations.size()));
        for (const RegisterOperation& operation : datagram.operations) {
            bytes.push_back(operation.op);
            put24(bytes, operation.addr);
            put32(bytes, operation.data);
            if (datagram.type == type_response) {
                bytes.push_back(operation.status);
                bytes.insert(bytes.end(), 3, 0);
            }
        }
    } else if (datagram.type == type_reject) {
        bytes.push_back(datagram.reason);
    }
    return bytes;
}

int decode_register(const uint8_t* bytes, size_t length, RegisterDatagram& datagram)
{
    datagram = RegisterDatagram();
    if (length < size_t(register_header_bytes))
        return decode_short;
    if (get16(bytes) != register_magic)
        return decode_magic;
    if (bytes[2] != 1)
        return decode_version;

    datagram.version = bytes[2];
    datagram.type = bytes[3];
    datagram.session = uint16_t(get16(bytes + 4));
    datagram.sequence = uint16_t(get16(bytes + 6));
    const uint8_t* body = bytes + register_header_bytes;
    size_t body_length = length - register_header_bytes;

    switch (datagram.type) {
    case type_open:
    case type_open_reply:
        return body_length == 0 ? decode_ok : decode_length;

    case type_reject:
        if (body_length != 1)
            return decode_length;
        datagram.reason = body[0];
        return decode_ok;

    case type_request:
    case type_response: {
        size_t size = datagram.type == type_request ? request_operation_bytes : response_operation_bytes;
        if (body_length < 2)
            return decode_length;
        size_t count = get16(body);
        if (body_length != 2 + count * size)
            return decode_length;
        for (size_t i = 0; i < count; ++i) {
            const uint8_t* entry = body + 2 + i * size;
            RegisterOperation operation;
            operation.op = entry[0];
            operation.addr = get24(entry + 1);
            operation.data = get32(entry + 4);
            if (datagram.type == type_response) {
                operation.status = entry[8];
                if (entry[9] != 0 || entry[10] != 0 || entry[11] != 0)
                    return decode_padding;
            }
            datagram.operations.push_back(operation);
        }
        return decode_ok;
    }

    default:
        return decode_type;
    }
}

}  // namespace merger
