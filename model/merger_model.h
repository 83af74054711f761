// Merger reference model
#ifndef MERGER_MODEL_H
#define MERGER_MODEL_H

#include <stddef.h>
#include <stdint.h>

#ifdef __cplusplus

#include <array>
#include <vector>

namespace merger {

constexpr int frame_words = 16;
constexpr int record_words = 6;
constexpr int jet_count = 12;
constexpr int leading_count = 4;
constexpr int link_lanes = 16;
constexpr int lane_bits = 12;
constexpr uint32_t bcn_count = 3564;
constexpr uint32_t identity_factor = 128;
constexpr uint16_t clock_lane_pattern = 0x03F;
constexpr uint32_t forward_eta_reset = 0xF000000Fu;
constexpr int32_t forward_low_limit = -4096;
constexpr int32_t forward_high_limit = 4095;

using FrameWords = std::array<uint32_t, frame_words>;
using RecordWords = std::array<uint32_t, record_words>;

// Jet object, Et1 [8:0], Et2 [18:9], eta [23:19], phi [28:24]
struct Jet {
    uint32_t et1 = 0;
    uint32_t et2 = 0;
    uint32_t eta = 0;
    uint32_t phi = 0;
};

uint32_t pack_jet(const Jet& jet);
Jet unpack_jet(uint32_t bits);

// Node frame fields
struct TowerSums {
    uint32_t et = 0;
    int32_t ex = 0;
    int32_t ey = 0;
};

enum ForwardIndex { forward_ex_a = 0, forward_ey_a = 1, forward_ex_b = 2, forward_ey_b = 3 };

struct Frame {
    uint32_t bcn = 0;
    std::array<Jet, jet_count> jets{};
    std::array<TowerSums, 2> towers{};
    std::array<int32_t, 4> forward{};
    uint32_t spare = 0;
    uint32_t crc = 0;
};

// Frame check result bits, zero for a good frame
enum FrameCheck : unsigned {
    frame_crc_error = 1u << 0,
    frame_bcn_range = 1u << 1,
    frame_spare_set = 1u << 2,
};

// Pack every field as given, including the crc field
FrameWords pack_frame(const Frame& frame);

// Pack the fields and fill in the CRC
FrameWords encode_frame(const Frame& frame);

Frame unpack_frame(const FrameWords& words);
uint16_t frame_crc(const FrameWords& words);
unsigned check_frame(const FrameWords& words);

// Node lines: bit 2w of line l is word w bit l, bit 2w+1 is word w bit 16+l
std::array<uint32_t, 16> frame_to_lines(const FrameWords& words);
FrameWords lines_to_frame(const std::array<uint32_t, 16>& lines);

// Bit-serial CRC kernels, bits fed LSB of bits[0] first
uint16_t crc16_bits(const uint32_t* bits, int count, uint16_t preset);
uint8_t crc8_bits(const uint32_t* bits, int count, uint8_t preset);

// Calibration table, two halves of 32 words, factor2 [17:9], factor1 [8:0]
class CalibrationTable {
public:
    CalibrationTable();
    void reset();
    void write(int half, int eta, uint32_t word);
    uint32_t read(int half, int eta) const;
    void select(int half);
    int active() const { return active_half; }
    uint32_t lookup(int eta) const { return read(active_half, eta); }

private:
    std::array<std::array<uint32_t, 32>, 2> words;
    int active_half = 0;
};

uint32_t calibration_word(uint32_t factor1, uint32_t factor2);
uint32_t calibrate_energy(uint32_t energy, uint32_t factor, uint32_t limit, bool& saturated);
Jet calibrate_jet(const Jet& jet, uint32_t table_word, bool& saturated);

// Rank of each input by the 66 pairwise comparisons, and the leading four positions
std::array<int, jet_count> sort_ranks(const std::array<uint32_t, jet_count>& et2);
std::array<int, leading_count> sort_leading(const std::array<uint32_t, jet_count>& et2);

// Jet cos/sin table, signed 12 bits with 11 fractional bits
int32_t jet_cos(uint32_t phi);
int32_t jet_sin(uint32_t phi);

struct Vector {
    int32_t x = 0;
    int32_t y = 0;
};

Vector tower_vector(const std::array<TowerSums, 2>& towers);

// Tower vector without the forward towers, (ExA - fExA) + (ExB - fExB)
Vector excluded_tower_vector(const std::array<TowerSums, 2>& towers, const std::array<int32_t, 4>& forward);

// Jets whose eta bit is set in forward_eta are left out, so 0 takes all twelve
bool jet_is_forward(const Jet& jet, uint32_t forward_eta);
Vector jet_vector(const std::array<Jet, jet_count>& calibrated, uint32_t forward_eta = 0);

struct Polar {
    uint32_t magnitude = 0;
    uint32_t angle = 0;
    uint32_t phase = 0;
    bool saturated = false;
    int64_t xy_peak = 0;
    int64_t z_peak = 0;
};

// Integer CORDIC, eight steps on a vector already folded into the first quadrant and
// scaled by the gain compensation with four fraction bits
Polar cordic_folded(int64_t x_scaled, int64_t y_scaled, bool x_negative, bool y_negative);

// Tower missing sum, scaled by K before the CORDIC. Any |x| and |y| up to 2^16 is exact,
// which covers the forward-excluded vector (24574 at most).
Polar cordic(int32_t x, int32_t y);

// Jet missing sum from the calibrated jets, with K folded into the cos and sin table
Polar jet_polar(const std::array<Jet, jet_count>& calibrated, uint32_t forward_eta = 0);

// Output record. Layout 2 drops Et1 of the jets and carries the forward-excluded sums,
// which layout 1 does not have.
struct Record {
    std::array<Jet, leading_count> jets{};
    uint32_t excluded_tower_magnitude = 0;
    uint32_t excluded_tower_angle = 0;
    uint32_t excluded_jet_magnitude = 0;
    uint32_t excluded_jet_angle = 0;
    uint32_t ht = 0;
    uint32_t et = 0;
    uint32_t tower_magnitude = 0;
    uint32_t tower_angle = 0;
    uint32_t jet_magnitude = 0;
    uint32_t jet_angle = 0;
    uint32_t bcn_low = 0;
    bool missing = false;
    bool overflow = false;
    bool busy = false;
    bool test = false;
    uint32_t crc = 0;
};

// Record layouts 1 and 2, any other layout throws std::invalid_argument
constexpr uint8_t record_preset_layout1 = 0xFF;
constexpr uint8_t record_preset_layout2 = 0x5A;

RecordWords pack_record(const Record& record, int layout = 1);
RecordWords encode_record(const Record& record, int layout = 1);
Record unpack_record(const RecordWords& words, int layout = 1);
uint8_t record_crc(const RecordWords& words, int layout = 1);
bool record_crc_ok(const RecordWords& words, int layout = 1);
RecordWords empty_record(uint32_t bcn, bool test, bool busy, int layout = 1);

// Intermediate values of one event, for debugging a mismatch
struct EventDetail {
    std::array<Jet, jet_count> calibrated{};
    std::array<bool, jet_count> calibration_saturated{};
    std::array<int, leading_count> leading{};
    uint32_t ht_sum = 0;
    uint32_t et_sum = 0;
    Vector tower_missing;
    Vector jet_missing;
    Polar tower_polar;
    Polar jet_polar;
    std::array<bool, jet_count> forward_jet{};
    bool forward_saturated = false;
    Vector excluded_tower_missing;
    Vector excluded_jet_missing;
    Polar excluded_tower_polar;
    Polar excluded_jet_polar;
};

// The forward-excluded sums are computed in both layouts and reach the record in layout 2 only
RecordWords process_event(const FrameWords& frame, uint32_t bcn, bool good, bool test, bool busy,
                          const CalibrationTable& table, EventDetail* detail = nullptr, int layout = 1,
                          uint32_t forward_eta = forward_eta_reset);

// Link lanes, bit t of lanes[k] is sent in bit time t, lanes[16] is the clock lane
using LinkLanes = std::array<uint16_t, link_lanes + 1>;

LinkLanes serialize_record(const RecordWords& record);
bool deserialize_record(const LinkLanes& lanes, RecordWords& record);

// Link receiver fed one bit time of all 17 lanes (bit 16 = clock lane)
class LinkReceiver {
public:
    bool push(uint32_t lane_bits);
    const RecordWords& record() const { return last; }
    bool locked() const { return lock; }
    void reset();

private:
    LinkLanes shift{};
    int position = -1;
    bool previous_clock = true;
    bool lock = false;
    RecordWords last{};
};

// Readout datagram payload, big-endian on the wire
constexpr uint16_t readout_magic = 0x4D45;
constexpr uint8_t readout_type = 0x10;
constexpr int readout_bytes = 104;

enum ReadoutFlag : uint16_t {
    readout_no_data = 1u << 0,
    readout_frame_failed = 1u << 1,
    readout_test_pattern = 1u << 2,
    readout_layout2 = 1u << 3,
};

struct ReadoutEvent {
    uint32_t event_counter = 0;
    uint16_t restart_count = 0;
    uint16_t flags = 0;
    uint16_t bcn = 0;
    uint16_t orbit = 0;
    FrameWords frame{};
    RecordWords record{};
};

std::vector<uint8_t> encode_readout(const ReadoutEvent& event);
bool decode_readout(const uint8_t* bytes, size_t length, ReadoutEvent& event);

// Register protocol datagrams
constexpr uint16_t register_magic = 0x4D52;
constexpr uint16_t register_port = 0x4D52;
constexpr int register_header_bytes = 8;
constexpr int request_operation_bytes = 8;
constexpr int response_operation_bytes = 12;

enum RegisterType : uint8_t {
    type_open = 0x01,
    type_request = 0x02,
    type_open_reply = 0x81,
    type_response = 0x82,
    type_reject = 0xE0,
};

enum RejectReason : uint8_t { reject_old_sequence = 1, reject_stale_session = 2, reject_restarting = 3 };
enum OperationCode : uint8_t { operation_read = 1, operation_write = 2 };
enum OperationStatus : uint8_t { status_ok = 0, status_unit_in_reset = 1, status_bad_address = 2 };

struct RegisterOperation {
    uint8_t op = 0;
    uint32_t addr = 0;
    uint32_t data = 0;
    uint8_t status = 0;
};

struct RegisterDatagram {
    uint8_t version = 1;
    uint8_t type = 0;
    uint16_t session = 0;
    uint16_t sequence = 0;
    std::vector<RegisterOperation> operations;
    uint8_t reason = 0;
};

enum DecodeResult {
    decode_ok = 0,
    decode_short = -1,
    decode_magic = -2,
    decode_version = -3,
    decode_type = -4,
    decode_length = -5,
    decode_capacity = -6,
    decode_padding = -7,
};

std::vector<uint8_t> encode_register(const RegisterDatagram& datagram);
int decode_register(const uint8_t* bytes, size_t length, RegisterDatagram& datagram);

}  // namespace merger

extern "C" {
#endif

// Flat C layer for DPI-C, uint32_t arrays as svBitVecVal words
int model_frame_crc(const uint32_t frame[16]);
void model_frame_encode(const uint32_t frame_in[16], uint32_t frame_out[16]);
void model_frame_pack(int bcn, const uint32_t jets[12], const int32_t towers[6], const int32_t forward[4],
                      uint32_t frame_out[16]);
void model_frame_unpack(const uint32_t frame[16], int* bcn, uint32_t jets[12], int32_t towers[6],
                        int32_t forward[4], int* spare, int* crc);
int model_frame_check(const uint32_t frame[16]);
void model_frame_to_lines(const uint32_t frame[16], uint32_t lines[16]);
void model_lines_to_frame(const uint32_t lines[16], uint32_t frame[16]);

void model_cal_reset(void);
void model_cal_write(int half, int eta, uint32_t word);
uint32_t model_cal_read(int half, int eta);
void model_cal_select(int half);

// Take the record BCN from F[11:0]. Use model_process_crossing for a missing or failed
// frame, whose BCN field cannot be trusted.
void model_process_event(const uint32_t frame[16], int good, int test, int busy, uint32_t record_out[6]);
void model_process_crossing(const uint32_t frame[16], int bcn, int good, int test, int busy,
                            uint32_t record_out[6]);
void model_record_empty(int bcn, int test, int busy, uint32_t record_out[6]);
int model_record_crc(const uint32_t record[6]);
int model_record_check(const uint32_t record[6]);

// Layout 1 or 2, forward_eta is the FORWARD_ETA mask. The calls above are layout 1.
void model_process_layout(const uint32_t frame[16], int bcn, int good, int test, int busy, int layout,
                          uint32_t forward_eta, uint32_t record_out[6]);
void model_record_empty_layout(int bcn, int test, int busy, int layout, uint32_t record_out[6]);
int model_record_crc_layout(const uint32_t record[6], int layout);
int model_record_check_layout(const uint32_t record[6], int layout);

void model_cordic(int x, int y, int* magnitude, int* angle, int* saturated);

void model_link_serialize(const uint32_t record[6], uint32_t lanes[17]);
int model_link_deserialize(const uint32_t lanes[17], uint32_t record_out[6]);

int model_readout_datagram(uint32_t event_counter, int restart_count, int flags, int bcn, int orbit,
                           const uint32_t frame[16], const uint32_t record[6], uint32_t words_out[26]);
int model_readout_decode(const uint32_t words[26], uint32_t* event_counter, int* restart_count, int* flags,
                         int* bcn, int* orbit, uint32_t frame_out[16], uint32_t record_out[6]);

// Register operations use three words each: {op, addr[23:0]}, data, status
int model_register_encode(int type, int session, int sequence, int count, const uint32_t operations[],
                          int reason, uint8_t bytes_out[], int capacity);
int model_register_decode(const uint8_t bytes[], int length, int header_out[4], int* reason,
                          uint32_t operations_out[], int capacity);

#ifdef __cplusplus
}
#endif

#endif
