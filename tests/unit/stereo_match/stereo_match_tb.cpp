// Stereo matcher unit testbench

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vstereo_match.h"
#include "stereo_reference.h"
#include "verilated.h"

#ifndef LEVELS
#define LEVELS 64
#endif

struct Options {
    int width = 320;
    int height = 80;
    int line_period = 480;
    int blank_lines = 12;
    int offset = 16;
    int pairs = 2;
    unsigned seed = 1;
    std::string pattern = "random";
    bool divided = false;
    bool gaps = false;
    int abort_pair = -1;
    int flush_lines = -1;
    int row_lines = -1;
    bool expect_stream_error = false;
    Mutation mutation = Mutation::none;
};

static void usage()
{
    std::fprintf(stderr,
                 "usage: stereo_match_tb [--width W] [--height H] [--line-period N] [--blank-lines N]\n"
                 "       [--pairs N] [--seed N] [--pattern random|shifted|flat|ties|ramp|checker]\n"
                 "       [--divided] [--gaps] [--abort-pair N] [--flush-lines N] [--row-lines N]\n"
                 "       [--expect-stream-error]\n"
                 "       [--mutate largest-on-tie|no-check-margin]\n");
    std::exit(2);
}

static Options parse(int argc, char** argv)
{
    Options options;
    for (int index = 1; index < argc; ++index) {
        std::string name = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc)
                usage();
            return argv[++index];
        };
        if (name == "--width")
            options.width = std::stoi(value());
        else if (name == "--height")
            options.height = std::stoi(value());
        else if (name == "--line-period")
            options.line_period = std::stoi(value());
        else if (name == "--blank-lines")
            options.blank_lines = std::stoi(value());
        else if (name == "--pairs")
            options.pairs = std::stoi(value());
        else if (name == "--seed")
            options.seed = static_cast<unsigned>(std::stoul(value()));
        else if (name == "--pattern")
            options.pattern = value();
        else if (name == "--divided")
            options.divided = true;
        else if (name == "--gaps")
            options.gaps = true;
        else if (name == "--abort-pair")
            options.abort_pair = std::stoi(value());
        else if (name == "--flush-lines")
            options.flush_lines = std::stoi(value());
        else if (name == "--row-lines")
            options.row_lines = std::stoi(value());
        else if (name == "--expect-stream-error")
            options.expect_stream_error = true;
        else if (name == "--mutate") {
            std::string kind = value();
            if (kind == "largest-on-tie")
                options.mutation = Mutation::largest_on_tie;
            else if (kind == "no-check-margin")
                options.mutation = Mutation::no_check_margin;
            else
                usage();
        } else if (name.rfind("+verilator", 0) == 0)
            continue;
        else
            usage();
    }
    if (options.width % 8 != 0 || options.height % 4 != 0 || options.line_period % 2 != 0) {
        std::fprintf(stderr, "error: W must be a multiple of 8, H of 4 and the line period even\n");
        std::exit(2);
    }
    return options;
}

// Test images
static void make_pair(const Options& options, int pair, HalfImage& left, HalfImage& right)
{
    int width = options.width / 2;
    int height = options.height / 2;
    std::mt19937 random(options.seed * 1000003u + static_cast<unsigned>(pair));
    std::uniform_int_distribution<int> pixel(1, 4094);
    left.width = right.width = width;
    left.height = right.height = height;
    left.pixels.assign(static_cast<size_t>(width) * height, 0);
    right.pixels.assign(static_cast<size_t>(width) * height, 0);

    const std::string& pattern = options.pattern;
    if (pattern == "random") {
        for (auto& value : left.pixels)
            value = pixel(random);
        for (auto& value : right.pixels)
            value = pixel(random);
    } else if (pattern == "shifted") {
        // Right view is the left one moved by a blockwise disparity, plus noise
        std::vector<int> scene(static_cast<size_t>(width + LEVELS) * height);
        for (auto& value : scene)
            value = pixel(random);
        std::uniform_int_distribution<int> level(0, LEVELS - 1);
        std::uniform_int_distribution<int> noise(-40, 40);
        std::vector<int> block_disparity((width / 16 + 1) * (height / 8 + 1));
        for (auto& value : block_disparity)
            value = level(random);
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x) {
                int d = block_disparity[(y / 8) * (width / 16 + 1) + x / 16];
                left.pixels[y * width + x] = scene[y * (width + LEVELS) + x];
                int source = std::min(x + d, width + LEVELS - 1);
                right.pixels[y * width + x] = std::clamp(scene[y * (width + LEVELS) + source] + noise(random), 1, 4094);
            }
    } else if (pattern == "flat") {
        int value = pixel(random);
        std::fill(left.pixels.begin(), left.pixels.end(), value);
        std::fill(right.pixels.begin(), right.pixels.end(), value);
    } else if (pattern == "ties") {
        std::uniform_int_distribution<int> small(100, 102);
        for (auto& value : left.pixels)
            value = small(random);
        for (auto& value : right.pixels)
            value = small(random);
    } else if (pattern == "ramp") {
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x) {
                left.pixels[y * width + x] = 1 + (x * 7 + y * 3) % 4000;
                right.pixels[y * width + x] = 1 + ((x + 5) * 7 + y * 3) % 4000;
            }
    } else if (pattern == "checker") {
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x) {
                left.pixels[y * width + x] = ((x / 3 + y / 2) & 1) ? 3000 : 1000;
                right.pixels[y * width + x] = (((x + 9) / 3 + y / 2) & 1) ? 3000 : 1000;
            }
    } else {
        std::fprintf(stderr, "error: unknown pattern %s\n", pattern.c_str());
        std::exit(2);
    }
}

// One half-scale sample to drive
struct Sample {
    long time;
    int x;
    int y;
};

struct Seen {
    int value;
    bool ok;
    long time;
};

int main(int argc, char** argv)
{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    Options options = parse(argc, argv);
    auto top = std::make_unique<Vstereo_match>(context.get());
    std::mt19937 gap_random(options.seed ^ 0x5bd1e995u);

    int width = options.width / 2;
    int height = options.height / 2;
    int pair_lines = options.height + options.blank_lines;
    long pair_length = 2 + static_cast<long>(pair_lines) * options.line_period + 16;

    std::printf("stereo_match_tb: ND %d, W %d, H %d, line period %d, %d pairs, pattern %s, %s%s\n", LEVELS,
                options.width, options.height, options.line_period, options.pairs, options.pattern.c_str(),
                options.divided ? "divided clock" : "clock with phase", options.gaps ? ", gaps" : "");

    // Build every pair's images, references and sample times
    std::vector<HalfImage> lefts(options.pairs), rights(options.pairs);
    std::vector<std::vector<Disparity>> expected(options.pairs);
    std::vector<std::vector<Sample>> samples(options.pairs);
    std::vector<long> pair_start(options.pairs), abort_time(options.pairs, -1);

    long time = 8;
    for (int pair = 0; pair < options.pairs; ++pair) {
        make_pair(options, pair, lefts[pair], rights[pair]);
        expected[pair] = match(lefts[pair], rights[pair], LEVELS, options.mutation);
        pair_start[pair] = time;
        for (int y = 0; y < height; ++y) {
            long line_start = time + 1 + static_cast<long>(2 * y + 4) * options.line_period;
            long slot = line_start + options.offset;
            int spare = options.line_period - options.offset - options.width;
            for (int x = 0; x < width; ++x) {
                if (options.gaps && spare > 2 && gap_random() % 4 == 0) {
                    slot += 2;
                    spare -= 2;
                }
                samples[pair].push_back({slot, x, y});
                slot += 2;
            }
        }
        if (pair == options.abort_pair) {
            // Stop in the middle of a row near the middle of the image
            size_t cut = samples[pair].size() / 2 + static_cast<size_t>(width / 3);
            abort_time[pair] = samples[pair][cut].time + 1;
            samples[pair].resize(cut);
        }
        time += pair_length;
    }
    long end_time = time + 64;

    // Reset
    top->rst_n = 0;
    top->phase = 0;
    top->clk_half = 0;
    top->cfg_width = static_cast<uint16_t>(options.width);
    top->cfg_height = static_cast<uint16_t>(options.height);
    top->pair_start = 0;
    top->pair_abort = 0;
    top->half_left_valid = 0;
    top->half_right_valid = 0;
    top->eval();

    std::vector<std::map<std::pair<int, int>, Seen>> seen(options.pairs);
    std::vector<int> errors_per_pair(options.pairs, 0);
    std::vector<std::vector<long>> row_finish(options.pairs, std::vector<long>(height, -1));
    int errors = 0;
    int late_outputs = 0;
    int order_errors = 0;
    int phase_errors = 0;
    int stream_errors = 0;
    size_t next_sample = 0;
    int current = 0;
    int previous_x = -1;
    int previous_y = -1;

    auto report = [&](const char* format, auto... values) {
        if (errors < 20)
            std::printf(format, values...);
        ++errors;
    };

    for (long now = 0; now < end_time; ++now) {
        bool slot = (now & 1) == 1;
        top->rst_n = now >= 4;

        // Pair and sample of this clock
        while (current + 1 < options.pairs && now >= pair_start[current + 1]) {
            ++current;
            next_sample = 0;
            previous_x = previous_y = -1;
        }
        bool start = now == pair_start[current] || now == pair_start[current] + 1;
        bool abort = abort_time[current] >= 0 && (now == abort_time[current] || now == abort_time[current] + 1);
        top->pair_start = start;
        top->pair_abort = abort;

        const std::vector<Sample>& list = samples[current];
        bool drive = next_sample < list.size() && list[next_sample].time == now;
        if (drive && !slot) {
            std::printf("error: sample scheduled off the phase at %ld\n", now);
            return 1;
        }
        top->half_left_valid = drive;
        top->half_right_valid = drive;
        if (drive) {
            const Sample& sample = list[next_sample];
            top->half_left_x = static_cast<uint16_t>(sample.x);
            top->half_right_x = static_cast<uint16_t>(sample.x);
            top->half_left_y = static_cast<uint16_t>(sample.y);
            top->half_right_y = static_cast<uint16_t>(sample.y);
            top->half_left_data = static_cast<uint16_t>(lefts[current].pixels[sample.y * width + sample.x]);
            top->half_right_data = static_cast<uint16_t>(rights[current].pixels[sample.y * width + sample.x]);
            ++next_sample;
        }
        top->phase = options.divided ? 1 : slot;
        top->eval();

        // Check the output of this clock
        if (top->rst_n && top->stream_error)
            ++stream_errors;
        if (!options.divided && !slot && top->disp_valid)
            ++phase_errors;
        if (slot && top->disp_valid) {
            int x = top->disp_x;
            int y = top->disp_y;
            int pair = current;
            if (pair > 0 && now < pair_start[pair] + 4)
                pair = pair - 1;
            bool after_abort = abort_time[pair] >= 0 && now > abort_time[pair] + 1;
            if (after_abort) {
                ++late_outputs;
                report("error: pair %d output (%d, %d) after its abort at %ld\n", pair, x, y, now);
            } else if (x >= width || y >= height) {
                report("error: pair %d output outside the image at (%d, %d)\n", pair, x, y);
            } else {
                if (y < previous_y || (y == previous_y && x <= previous_x))
                    ++order_errors;
                previous_x = x;
                previous_y = y;
                auto key = std::make_pair(y, x);
                if (seen[pair].count(key))
                    report("error: pair %d output (%d, %d) twice\n", pair, x, y);
                seen[pair][key] = {top->disp_value, top->disp_ok != 0, now};
                row_finish[pair][y] = now;
                const Disparity& want = expected[pair][y * width + x];
                if (want.value != top->disp_value || want.ok != (top->disp_ok != 0)) {
                    ++errors_per_pair[pair];
                    report("error: pair %d (%d, %d) got %d %s, expected %d %s\n", pair, x, y, top->disp_value,
                           top->disp_ok ? "ok" : "no", want.value, want.ok ? "ok" : "no");
                }
            }
        }

        // Clock edge, with time advancing so that the RAM model tells a
        // read-write collision from accesses in consecutive clocks
        context->timeInc(1);
        if (!options.divided || slot) {
            top->clk_half = 1;
            top->eval();
        }
        context->timeInc(1);
        top->clk_half = 0;
        top->eval();
    }

    // Completeness and latency per pair
    // A row leaves 2ND + 2L + 30 clocks after its last input, L the depth of
    // the winner tree, and the last two rows follow from the line buffers.
    int tree_depth = 0;
    while ((1 << tree_depth) < LEVELS)
        ++tree_depth;
    long row_delay_limit = 2L * LEVELS + 2L * tree_depth + 30;
    long final_delay_limit = 2L * options.width + 6L * LEVELS + 2L * tree_depth + 42;
    for (int pair = 0; pair < options.pairs; ++pair) {
        long missing = 0;
        long checked = 0;
        long passed = 0;
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x) {
                auto found = seen[pair].find({y, x});
                if (found == seen[pair].end())
                    ++missing;
                else {
                    ++checked;
                    passed += found->second.ok;
                }
            }
        if (pair == options.abort_pair) {
            std::printf("pair %d: aborted, %ld samples before the abort, %d mismatches\n", pair, checked,
                        errors_per_pair[pair]);
            continue;
        }
        if (missing) {
            report("error: pair %d is missing %ld of %d samples\n", pair, missing, width * height);
        }

        // Line period of each row's last sample
        int worst_row_excess = -1000;
        long worst_row_delay = 0;
        int last_line = -1;
        for (int y = 0; y < height; ++y) {
            if (row_finish[pair][y] < 0)
                continue;
            int line = static_cast<int>((row_finish[pair][y] - pair_start[pair] - 1) / options.line_period);
            last_line = std::max(last_line, line);
            if (y + 2 < height) {
                worst_row_excess = std::max(worst_row_excess, line - (2 * y + 8));
                long input_end = samples[pair][static_cast<size_t>(y + 3) * width - 1].time;
                worst_row_delay = std::max(worst_row_delay, row_finish[pair][y] - input_end);
            }
        }
        long input_end = samples[pair].back().time;
        long final_time = row_finish[pair][height - 1];
        std::printf("pair %d: %ld samples checked, %ld pass the left-right check, %d mismatches\n", pair, checked,
                    passed, errors_per_pair[pair]);
        if (height > 2)
            std::printf("pair %d: row y done in line period 2y+8%+d at most, %ld clocks after half row y+2\n", pair,
                        worst_row_excess, worst_row_delay);
        std::printf("pair %d: last row done in line period H+%d, %ld clocks after the last half row\n", pair,
                    last_line - options.height, final_time - input_end);
        if (worst_row_delay > row_delay_limit)
            report("error: pair %d has a row done %ld clocks after its last input, limit %ld\n", pair,
                   worst_row_delay, row_delay_limit);
        if (final_time - input_end > final_delay_limit)
            report("error: pair %d finishes %ld clocks after its last input, limit %ld\n", pair,
                   final_time - input_end, final_delay_limit);
        if (options.flush_lines >= 0 && last_line >= options.height + options.flush_lines)
            report("error: pair %d finishes in line period H+%d, allowed before H+%d\n", pair,
                   last_line - options.height, options.flush_lines);
        if (options.row_lines >= 0 && height > 2 && worst_row_excess > options.row_lines)
            report("error: pair %d has a row done in line period 2y+8%+d\n", pair, worst_row_excess);
    }
    if (order_errors)
        report("error: %d samples out of raster order\n", order_errors);
    if (phase_errors)
        report("error: disp_valid high in %d clocks with the phase low\n", phase_errors);
    if (options.expect_stream_error) {
        std::printf("stream_error high in %d clocks, as expected\n", stream_errors);
        if (stream_errors == 0)
            report("error: stream_error never raised\n");
        else {
            top->final();
            std::printf("PASS\n");
            return 0;
        }
    } else if (stream_errors)
        report("error: stream_error high in %d clocks\n", stream_errors);

    top->final();
    if (errors) {
        std::printf("FAIL: %d errors\n", errors);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
