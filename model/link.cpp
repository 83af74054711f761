// Link lanes
#include "merger_model.h"
#include "bits.h"

namespace merger {

LinkLanes serialize_record(const RecordWords& record)
{
    LinkLanes lanes{};
    for (int k = 0; k < link_lanes; ++k)
        lanes[k] = uint16_t(get_field(record.data(), lane_bits * k, lane_bits));
    lanes[link_lanes] = clock_lane_pattern;
    return lanes;
}

bool deserialize_record(const LinkLanes& lanes, RecordWords& record)
{
    record.fill(0);
    for (int k = 0; k < link_lanes; ++k)
        set_field(record.data(), lane_bits * k, lane_bits, lanes[k]);
    return (lanes[link_lanes] & 0xFFFu) == clock_lane_pattern;
}

void LinkReceiver::reset()
{
    shift.fill(0);
    position = -1;
    previous_clock = true;
    lock = false;
    last.fill(0);
}

bool LinkReceiver::push(uint32_t lane_bits_now)
{
    // Start a record on the rising edge of the clock lane
    bool clock = (lane_bits_now >> link_lanes) & 1u;
    if (clock && !previous_clock) {
        position = 0;
        shift.fill(0);
    }
    previous_clock = clock;
    if (position < 0)
        return false;

    // Collect one bit time
    for (int k = 0; k <= link_lanes; ++k)
        shift[k] = uint16_t(shift[k] | (((lane_bits_now >> k) & 1u) << position));
    if (++position < lane_bits)
        return false;

    position = -1;
    lock = deserialize_record(shift, last);
    return lock;
}

}  // namespace merger
