// Flat C layer
#include "merger_model.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

using namespace merger;

namespace {

CalibrationTable table;

FrameWords frame_from(const uint32_t* words)
{
    FrameWords frame;
    std::copy(words, words + frame_words, frame.begin());
    return frame;
}

RecordWords record_from(const uint32_t* words)
{
    RecordWords record;
    std::copy(words, words + record_words, record.begin());
    return record;
}

// Stop on a bad layout here, because an exception must not unwind into the simulator.
// A caller passing the RECORD_LAYOUT bit (0 or 1) instead of the layout lands here.
int checked_layout(int layout, const char* caller)
{
    if (layout != 1 && layout != 2) {
        std::fprintf(stderr, "%s: record layout %d, expected 1 or 2\n", caller, layout);
        std::abort();
    }
    return layout;
}

}  // namespace

extern "C" {

int model_frame_crc(const uint32_t frame[16])
{
    return frame_crc(frame_from(frame));
}

void model_frame_encode(const uint32_t frame_in[16], uint32_t frame_out[16])
{
    FrameWords frame = encode_frame(unpack_frame(frame_from(frame_in)));
    std::copy(frame.begin(), frame.end(), frame_out);
}

void model_frame_pack(int bcn, const uint32_t jets[12], const int32_t towers[6], const int32_t forward[4],
                      uint32_t frame_out[16])
{
    Frame frame;
    frame.bcn = uint32_t(bcn);
    for (int j = 0; j < jet_count; ++j)
        frame.jets[j] = unpack_jet(jets[j]);
    for (int half = 0; half < 2; ++half) {
        frame.towers[half].et = uint32_t(towers[3 * half]);
        frame.towers[half].ex = towers[3 * half + 1];
        frame.towers[half].ey = towers[3 * half + 2];
    }
    for (int i = 0; i < 4; ++i)
        frame.forward[i] = forward[i];

    FrameWords words = encode_frame(frame);
    std::copy(words.begin(), words.end(), frame_out);
}

void model_frame_unpack(const uint32_t frame[16], int* bcn, uint32_t jets[12], int32_t towers[6],
                        int32_t forward[4], int* spare, int* crc)
{
    Frame fields = unpack_frame(frame_from(frame));
    *bcn = int(fields.bcn);
    for (int j = 0; j < jet_count; ++j)
        jets[j] = pack_jet(fields.jets[j]);
    for (int half = 0; half < 2; ++half) {
        towers[3 * half] = int32_t(fields.towers[half].et);
        towers[3 * half + 1] = fields.towers[half].ex;
        towers[3 * half + 2] = fields.towers[half].ey;
    }
    for (int i = 0; i < 4; ++i)
        forward[i] = fields.forward[i];
    *spare = int(fields.spare);
    *crc = int(fields.crc);
}

int model_frame_check(const uint32_t frame[16])
{
    return int(check_frame(frame_from(frame)));
}

void model_frame_to_lines(const uint32_t frame[16], uint32_t lines[16])
{
    std::array<uint32_t, 16> result = frame_to_lines(frame_from(frame));
    std::copy(result.begin(), result.end(), lines);
}

void model_lines_to_frame(const uint32_t lines[16], uint32_t frame[16])
{
    std::array<uint32_t, 16> input;
    std::copy(lines, lines + 16, input.begin());
    FrameWords result = lines_to_frame(input);
    std::copy(result.begin(), result.end(), frame);
}

void model_cal_reset(void)
{
    table.reset();
}

void model_cal_write(int half, int eta, uint32_t word)
{
    table.write(half, eta, word);
}

uint32_t model_cal_read(int half, int eta)
{
    return table.read(half, eta);
}

void model_cal_select(int half)
{
    table.select(half);
}

void model_process_crossing(const uint32_t frame[16], int bcn, int good, int test, int busy,
                            uint32_t record_out[6])
{
    RecordWords record = process_event(frame_from(frame), uint32_t(bcn), good != 0, test != 0, busy != 0, table);
    std::copy(record.begin(), record.end(), record_out);
}

void model_process_event(const uint32_t frame[16], int good, int test, int busy, uint32_t record_out[6])
{
    model_process_crossing(frame, int(frame[0] & 0xFFFu), good, test, busy, record_out);
}

void model_record_empty(int bcn, int test, int busy, uint32_t record_out[6])
{
    RecordWords record = empty_record(uint32_t(bcn), test != 0, busy != 0);
    std::copy(record.begin(), record.end(), record_out);
}

int model_record_crc(const uint32_t record[6])
{
    return record_crc(record_from(record));
}

int model_record_check(const uint32_t record[6])
{
    return record_crc_ok(record_from(record)) ? 1 : 0;
}

void model_process_layout(const uint32_t frame[16], int bcn, int good, int test, int busy, int layout,
                          uint32_t forward_eta, uint32_t record_out[6])
{
    checked_layout(layout, "model_process_layout");
    RecordWords record = process_event(frame_from(frame), uint32_t(bcn), good != 0, test != 0, busy != 0, table,
                                       nullptr, layout, forward_eta);
    std::copy(record.begin(), record.end(), record_out);
}

void model_record_empty_layout(int bcn, int test, int busy, int layout, uint32_t record_out[6])
{
    checked_layout(layout, "model_record_empty_layout");
    RecordWords record = empty_record(uint32_t(bcn), test != 0, busy != 0, layout);
    std::copy(record.begin(), record.end(), record_out);
}

int model_record_crc_layout(const uint32_t record[6], int layout)
{
    return record_crc(record_from(record), checked_layout(layout, "model_record_crc_layout"));
}

int model_record_check_layout(const uint32_t record[6], int layout)
{
    return record_crc_ok(record_from(record), checked_layout(layout, "model_record_check_layout")) ? 1 : 0;
}

void model_cordic(int x, int y, int* magnitude, int* angle, int* saturated)
{
    Polar polar = cordic(x, y);
    *magnitude = int(polar.magnitude);
    *angle = int(polar.angle);
    *saturated = polar.saturated ? 1 : 0;
}

void model_link_serialize(const uint32_t record[6], uint32_t lanes[17])
{
    LinkLanes result = serialize_record(record_from(record));
    std::copy(result.begin(), result.end(), lanes);
}

int model_link_deserialize(const uint32_t lanes[17], uint32_t record_out[6])
{
    LinkLanes input;
    for (int k = 0; k <= link_lanes; ++k)
        input[k] = uint16_t(lanes[k] & 0xFFFu);
    RecordWords record;
    bool ok = deserialize_record(input, record);
    std::copy(record.begin(), record.end(), record_out);
    return ok ? 0 : -1;
}

int model_readout_datagram(uint32_t event_counter, int restart_count, int flags, int bcn, int orbit,
                           const uint32_t frame[16], const uint32_t record[6], uint32_t words_out[26])
{
    ReadoutEvent event;
    event.event_counter = event_counter;
    event.restart_count = uint16_t(restart_count);
    event.flags = uint16_t(flags);
    event.bcn = uint16_t(bcn);
    event.orbit = uint16_t(orbit);
    event.frame = frame_from(frame);
    event.record = record_from(record);

    // Pack four wire bytes per word, the first byte in bits 31:24
    std::vector<uint8_t> bytes = encode_readout(event);
    for (int w = 0; w < readout_bytes / 4; ++w)
        words_out[w] = uint32_t(bytes[4 * w]) << 24 | uint32_t(bytes[4 * w + 1]) << 16 |
                       uint32_t(bytes[4 * w + 2]) << 8 | bytes[4 * w + 3];
    return int(bytes.size());
}

int model_readout_decode(const uint32_t words[26], uint32_t* event_counter, int* restart_count, int* flags,
                         int* bcn, int* orbit, uint32_t frame_out[16], uint32_t record_out[6])
{
    std::vector<uint8_t> bytes;
    for (int w = 0; w < readout_bytes / 4; ++w)
        for (int shift = 24; shift >= 0; shift -= 8)
            bytes.push_back(uint8_t(words[w] >> shift));

    ReadoutEvent event;
    if (!decode_readout(bytes.data(), bytes.size(), event))
        return -1;
    *event_counter = event.event_counter;
    *restart_count = event.restart_count;
    *flags = event.flags;
    *bcn = event.bcn;
    *orbit = event.orbit;
    std::copy(event.frame.begin(), event.frame.end(), frame_out);
    std::copy(event.record.begin(), event.record.end(), record_out);
    return 0;
}

int model_register_encode(int type, int session, int sequence, int count, const uint32_t operations[],
                          int reason, uint8_t bytes_out[], int capacity)
{
    RegisterDatagram datagram;
    datagram.type = uint8_t(type);
    datagram.session = uint16_t(session);
    datagram.sequence = uint16_t(sequence);
    datagram.reason = uint8_t(reason);
    for (int i = 0; i < count; ++i) {
        RegisterOperation operation;
        operation.op = uint8_t(operations[3 * i] >> 24);
        operation.addr = operations[3 * i] & 0xFFFFFFu;
        operation.data = operations[3 * i + 1];
        operation.status = uint8_t(operations[3 * i + 2]);
        datagram.operations.push_back(operation);
    }

    std::vector<uint8_t> bytes = encode_register(datagram);
    if (int(bytes.size()) > capacity)
        return decode_capacity;
    std::copy(bytes.begin(), bytes.end(), bytes_out);
    return int(bytes.size());
}

int model_register_decode(const uint8_t bytes[], int length, int header_out[4], int* reason,
                          uint32_t operations_out[], int capacity)
{
    RegisterDatagram datagram;
    int result = decode_register(bytes, size_t(length), datagram);
    if (result != decode_ok)
        return result;
    if (int(datagram.operations.size()) > capacity)
        return decode_capacity;

    header_out[0] = datagram.version;
    header_out[1] = datagram.type;
    header_out[2] = datagram.session;
    header_out[3] = datagram.sequence;
    *reason = datagram.reason;
    for (size_t i = 0; i < datagram.operations.size(); ++i) {
        const RegisterOperation& operation = datagram.operations[i];
        operations_out[3 * i] = uint32_t(operation.op) << 24 | (operation.addr & 0xFFFFFFu);
        operations_out[3 * i + 1] = operation.data;
        operations_out[3 * i + 2] = operation.status;
    }
    return int(datagram.operations.size());
}

}  // extern "C"
