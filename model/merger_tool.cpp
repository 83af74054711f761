// Reference model command line
#include "merger_model.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>

using namespace merger;

namespace {

int layout = 1;
uint32_t forward_eta = forward_eta_reset;

int usage()
{
    std::fprintf(stderr,
                 "usage: merger_tool frame W0 .. W15\n"
                 "       merger_tool [--layout N] [--forward-eta MASK] event BCN GOOD TEST BUSY W0 .. W15\n"
                 "       merger_tool [--layout N] [--forward-eta MASK] events FILE\n"
                 "       merger_tool [--layout N] record R0 .. R5\n"
                 "       merger_tool cordic X Y\n"
                 "       merger_tool lanes R0 .. R5\n"
                 "Words and the mask are hexadecimal, word 0 first. The layout is 1 (default) or 2, and the\n"
                 "mask defaults to F000000F. An events file holds one event a line in the event argument\n"
                 "order, and # starts a comment.\n");
    return 2;
}

bool parse_words(char** text, int count, uint32_t* words)
{
    for (int i = 0; i < count; ++i) {
        char* end = nullptr;
        unsigned long value = std::strtoul(text[i], &end, 16);
        if (*end != '\0' || value > 0xFFFFFFFFul) {
            std::fprintf(stderr, "merger_tool: bad word '%s'\n", text[i]);
            return false;
        }
        words[i] = uint32_t(value);
    }
    return true;
}

void print_jet(const char* name, const Jet& jet)
{
    std::printf("%-10s Et1 %3u  Et2 %4u  eta %2u  phi %2u\n", name, jet.et1, jet.et2, jet.eta, jet.phi);
}

void print_frame(const FrameWords& words)
{
    Frame frame = unpack_frame(words);
    std::printf("BCN        %u\n", frame.bcn);
    for (int j = 0; j < jet_count; ++j) {
        std::string name = std::string(j < 6 ? "A" : "B") + std::to_string(j % 6 + 1);
        print_jet(("jet " + name).c_str(), frame.jets[j]);
    }
    for (int half = 0; half < 2; ++half)
        std::printf("towers %c   ET %4u  Ex %6d  Ey %6d\n", half ? 'B' : 'A', frame.towers[half].et,
                    frame.towers[half].ex, frame.towers[half].ey);
    std::printf("forward    ExA %d  EyA %d  ExB %d  EyB %d\n", frame.forward[0], frame.forward[1], frame.forward[2],
                frame.forward[3]);
    unsigned result = check_frame(words);
    std::printf("CRC        %04X (computed %04X)\n", frame.crc, frame_crc(words));
    std::printf("check      %s%s%s%s\n", result ? "" : "good", result & frame_crc_error ? "crc " : "",
                result & frame_bcn_range ? "bcn-range " : "", result & frame_spare_set ? "spare " : "");
}

void print_record(const RecordWords& words)
{
    std::printf("record    ");
    for (uint32_t word : words)
        std::printf(" %08X", word);
    std::printf("\n");

    Record record = unpack_record(words, layout);
    for (int k = 0; k < leading_count; ++k)
        print_jet(("jet " + std::to_string(k)).c_str(), record.jets[k]);
    std::printf("HT %u  ET %u  tower %u/%u  jet %u/%u  BCN %u\n", record.ht, record.et, record.tower_magnitude,
                record.tower_angle, record.jet_magnitude, record.jet_angle, record.bcn_low);
    if (layout == 2)
        std::printf("excluded   tower %u/%u  jet %u/%u\n", record.excluded_tower_magnitude,
                    record.excluded_tower_angle, record.excluded_jet_magnitude, record.excluded_jet_angle);
    std::printf("status     missing %d  overflow %d  busy %d  test %d  CRC %02X %s (layout %d)\n", record.missing,
                record.overflow, record.busy, record.test, record.crc, record_crc_ok(words, layout) ? "ok" : "bad",
                layout);
}

bool run_event(char** arguments, CalibrationTable& table)
{
    uint32_t header[4];
    for (int i = 0; i < 4; ++i)
        header[i] = uint32_t(std::strtoul(arguments[i], nullptr, 0));
    FrameWords frame;
    if (!parse_words(arguments + 4, frame_words, frame.data()))
        return false;
    print_record(process_event(frame, header[0], header[1] != 0, header[2] != 0, header[3] != 0, table, nullptr,
                               layout, forward_eta));
    return true;
}

}  // namespace

int main(int argc, char** argv)
{
    // Take the options ahead of the command
    while (argc >= 3 && argv[1][0] == '-') {
        std::string option = argv[1];
        char* end = nullptr;
        if (option == "--layout") {
            layout = int(std::strtol(argv[2], &end, 10));
            if (*end != '\0' || (layout != 1 && layout != 2))
                return usage();
        } else if (option == "--forward-eta") {
            unsigned long value = std::strtoul(argv[2], &end, 16);
            if (*end != '\0' || value > 0xFFFFFFFFul)
                return usage();
            forward_eta = uint32_t(value);
        } else {
            return usage();
        }
        argc -= 2;
        argv += 2;
    }

    if (argc < 2)
        return usage();
    std::string command = argv[1];
    CalibrationTable table;

    if (command == "frame" && argc == 2 + frame_words) {
        FrameWords words;
        if (!parse_words(argv + 2, frame_words, words.data()))
            return 1;
        print_frame(words);
        return 0;
    }

    if (command == "event" && argc == 6 + frame_words)
        return run_event(argv + 2, table) ? 0 : 1;

    if (command == "events" && argc == 3) {
        std::ifstream input(argv[2]);
        if (!input) {
            std::fprintf(stderr, "merger_tool: cannot read %s\n", argv[2]);
            return 1;
        }
        std::string line;
        int number = 0;
        int events = 0;
        while (std::getline(input, line)) {
            ++number;
            line = line.substr(0, line.find('#'));
            std::istringstream fields(line);
            std::vector<std::string> tokens;
            for (std::string token; fields >> token;)
                tokens.push_back(token);
            if (tokens.empty())
                continue;
            if (tokens.size() != size_t(4 + frame_words)) {
                std::fprintf(stderr, "merger_tool: %s:%d: expected %d fields, found %zu\n", argv[2], number,
                             4 + frame_words, tokens.size());
                return 1;
            }
            std::vector<char*> pointers;
            for (std::string& token : tokens)
                pointers.push_back(&token[0]);
            std::printf("event %d (line %d)\n", ++events, number);
            if (!run_event(pointers.data(), table))
                return 1;
        }
        std::printf("%d events\n", events);
        return 0;
    }

    if (command == "record" && argc == 2 + record_words) {
        RecordWords record;
        if (!parse_words(argv + 2, record_words, record.data()))
            return 1;
        print_record(record);
        return 0;
    }

    if (command == "cordic" && argc == 4) {
        Polar polar = cordic(std::atoi(argv[2]), std::atoi(argv[3]));
        std::printf("magnitude %u  angle %u  phase %u  saturated %d\n", polar.magnitude, polar.angle, polar.phase,
                    polar.saturated);
        return 0;
    }

    if (command == "lanes" && argc == 2 + record_words) {
        RecordWords record;
        if (!parse_words(argv + 2, record_words, record.data()))
            return 1;
        LinkLanes lanes = serialize_record(record);
        for (int k = 0; k <= link_lanes; ++k) {
            std::printf(k < link_lanes ? "lane %2d    " : "clock      ", k);
            for (int t = 0; t < lane_bits; ++t)
                std::printf("%u", (lanes[k] >> t) & 1u);
            std::printf("\n");
        }
        return 0;
    }

    return usage();
}
