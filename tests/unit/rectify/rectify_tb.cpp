// Rectify unit testbench

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vrectify.h"
#include "verilated.h"

// Rectified pixel x of row y leaves this many clocks after the line_start
// of line period y + 3, plus x
constexpr long RECT_OFFSET = 31;

struct Options {
    int width = 320;
    int height = 80;
    int line_period = 480;
    int blank_lines = 8;
    int pairs = 2;
    unsigned seed = 1;
    std::string grid = "random";
    std::string image = "random";
    bool divided = false;
    int abort_pair = -1;
    bool wrong_rounding = false;
};

static void usage()
{
    std::fprintf(stderr,
                 "usage: rectify_tb [--width W] [--height H] [--line-period N] [--blank-lines N] [--pairs N]\n"
                 "       [--seed N] [--grid random|smooth|extreme|zero] [--image random|ramp]\n"
                 "       [--divided] [--abort-pair N] [--wrong-rounding]\n");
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
        else if (name == "--grid")
            options.grid = value();
        else if (name == "--image")
            options.image = value();
        else if (name == "--divided")
            options.divided = true;
        else if (name == "--abort-pair")
            options.abort_pair = std::stoi(value());
        else if (name == "--wrong-rounding")
            options.wrong_rounding = true;
        else
            usage();
    }
    if (options.width % 8 != 0 || options.height % 4 != 0) {
        std::fprintf(stderr, "error: W must be a multiple of 8 and H of 4\n");
        std::exit(2);
    }
    return options;
}

// Remap grid as written by the host, and as held after the dy clamp
struct Grid {
    std::vector<uint32_t> words = std::vector<uint32_t>(32 * 18, 0);

    int dx(int gy, int gx) const
    {
        int value = words[gy * 32 + gx] & 0x3ff;
        return value >= 512 ? value - 1024 : value;
    }

    int dy(int gy, int gx) const
    {
        int value = (words[gy * 32 + gx] >> 16) & 0x3ff;
        value = value >= 512 ? value - 1024 : value;
        return std::clamp(value, -32, 31);
    }
};

static Grid make_grid(const Options& options, std::mt19937& random)
{
    Grid grid;
    auto word = [](int dx, int dy) {
        return (static_cast<uint32_t>(dx) & 0x3ff) | ((static_cast<uint32_t>(dy) & 0x3ff) << 16);
    };
    for (int gy = 0; gy < 18; ++gy)
        for (int gx = 0; gx < 31; ++gx) {
            int dx = 0;
            int dy = 0;
            if (options.grid == "random") {
                dx = static_cast<int>(random() % 1024) - 512;
                dy = static_cast<int>(random() % 100) - 50;
            } else if (options.grid == "smooth") {
                dx = (gx - 15) * 9 + gy * 2 - 20;
                dy = (gy - 9) * 2 + (gx % 5) - 2;
            } else if (options.grid == "extreme") {
                dx = ((gx + gy) & 1) ? 511 : -512;
                dy = (gy & 1) ? 400 : -400;
            } else if (options.grid != "zero") {
                std::fprintf(stderr, "error: unknown grid %s\n", options.grid.c_str());
                std::exit(2);
            }
            grid.words[gy * 32 + gx] = word(dx, dy);
        }
    return grid;
}

// Reference rectification and half scale
static int offset(int n00, int n01, int n10, int n11, int fx, int fy)
{
    long v0 = static_cast<long>(64 - fy) * n00 + static_cast<long>(fy) * n10;
    long v1 = static_cast<long>(64 - fy) * n01 + static_cast<long>(fy) * n11;
    return static_cast<int>(((64 - fx) * v0 + fx * v1 + 2048) >> 12);
}

static std::vector<int> rectify(const Grid& grid, const std::vector<int>& source, int width, int height,
                                bool wrong_rounding)
{
    std::vector<int> result(static_cast<size_t>(width) * height);
    for (int y = 0; y < height; ++y)
        for (int x = 0; x < width; ++x) {
            int gx = x >> 6, fx = x & 63, gy = y >> 6, fy = y & 63;
            int dx16 = offset(grid.dx(gy, gx), grid.dx(gy, gx + 1), grid.dx(gy + 1, gx), grid.dx(gy + 1, gx + 1), fx, fy);
            int dy16 = offset(grid.dy(gy, gx), grid.dy(gy, gx + 1), grid.dy(gy + 1, gx), grid.dy(gy + 1, gx + 1), fx, fy);
            int sx = std::clamp(16 * x + dx16, 0, 16 * (width - 1));
            int sy = std::clamp(16 * y + dy16, 0, 16 * (height - 1));
            int ix = sx >> 4, ax = sx & 15, iy = sy >> 4, ay = sy & 15;
            int ix1 = std::min(ix + 1, width - 1), iy1 = std::min(iy + 1, height - 1);
            auto at = [&](int row, int column) { return source[row * width + column]; };
            int top = at(iy, ix) * (16 - ax) + at(iy, ix1) * ax;
            int bottom = at(iy1, ix) * (16 - ax) + at(iy1, ix1) * ax;
            result[y * width + x] = (top * (16 - ay) + bottom * ay + (wrong_rounding ? 127 : 128)) >> 8;
        }
    return result;
}

static std::vector<int> half_scale(const std::vector<int>& rectified, int width, int height)
{
    std::vector<int> result(static_cast<size_t>(width / 2) * (height / 2));
    for (int y = 0; y < height / 2; ++y)
        for (int x = 0; x < width / 2; ++x) {
            auto at = [&](int row, int column) { return rectified[row * width + column]; };
            result[y * (width / 2) + x] =
                (at(2 * y, 2 * x) + at(2 * y, 2 * x + 1) + at(2 * y + 1, 2 * x) + at(2 * y + 1, 2 * x + 1) + 2) >> 2;
        }
    return result;
}

int main(int argc, char** argv)
{
    auto context = std::make_unique<VerilatedContext>();
    Options options = parse(argc, argv);
    auto top = std::make_unique<Vrectify>(context.get());
    std::mt19937 random(options.seed);

    int width = options.width;
    int height = options.height;
    int pair_lines = height + options.blank_lines;
    std::printf("rectify_tb: W %d, H %d, line period %d, %d pairs, grid %s, image %s, %s\n", width, height,
                options.line_period, options.pairs, options.grid.c_str(), options.image.c_str(),
                options.divided ? "phase tied high" : "phase toggling");

    Grid grid = make_grid(options, random);
    std::vector<std::vector<int>> sources(options.pairs), expected(options.pairs), expected_half(options.pairs);
    for (int pair = 0; pair < options.pairs; ++pair) {
        sources[pair].resize(static_cast<size_t>(width) * height);
        for (int y = 0; y < height; ++y)
            for (int x = 0; x < width; ++x) {
                int value = options.image == "ramp" ? 1 + (x * 13 + y * 29 + pair * 7) % 4094
                                                    : 1 + static_cast<int>(random() % 4094);
                sources[pair][y * width + x] = value;
            }
        expected[pair] = rectify(grid, sources[pair], width, height, options.wrong_rounding);
        expected_half[pair] = half_scale(expected[pair], width, height);
    }

    auto tick = [&](bool phase) {
        top->phase = options.divided ? 1 : phase;
        top->eval();
        context->timeInc(1);
        top->clk = 1;
        top->eval();
        context->timeInc(1);
        top->clk = 0;
        top->eval();
    };

    // Reset and load the grid
    top->clk = 0;
    top->rst_n = 0;
    top->cfg_width = static_cast<uint16_t>(width);
    top->cfg_height = static_cast<uint16_t>(height);
    top->pair_start = top->pair_abort = top->line_start = top->pix_valid = 0;
    top->grid_wr_en = 0;
    long now = 0;
    for (int index = 0; index < 4; ++index, ++now)
        tick(now & 1);
    top->rst_n = 1;
    std::printf("loading %d grid words\n", 18 * 31);
    for (int gy = 0; gy < 18; ++gy)
        for (int gx = 0; gx < 31; ++gx) {
            top->grid_wr_en = 1;
            top->grid_wr_index = static_cast<uint16_t>(gy * 32 + gx);
            top->grid_wr_data = grid.words[gy * 32 + gx];
            tick(now & 1);
            ++now;
        }
    top->grid_wr_en = 0;

    int errors = 0;
    auto report = [&](const char* format, auto... values) {
        if (errors < 20)
            std::printf(format, values...);
        ++errors;
    };

    for (int pair = 0; pair < options.pairs; ++pair) {
        std::map<std::pair<int, int>, int> seen, seen_half;
        int late_rows = 0, late_half_rows = 0, phase_errors = 0, hold_errors = 0, mismatches = 0, half_mismatches = 0;
        long abort_at = pair == options.abort_pair ? static_cast<long>(height / 2) * options.line_period + width / 3 : -1;
        long start = now;
        long first_rect_offset = 1L << 40, last_rect_offset = -1;
        long first_half_offset = 1L << 40, last_half_offset = -1;
        int previous_half = -1;
        int half_run = 0;

        for (long clock = 0; clock <= 1 + static_cast<long>(pair_lines) * options.line_period + 4; ++clock, ++now) {
            long in_pair = clock - 1;
            int line = in_pair >= 0 ? static_cast<int>(in_pair / options.line_period) : -1;
            long in_line = in_pair >= 0 ? in_pair % options.line_period : -1;
            bool stopped = abort_at >= 0 && in_pair >= abort_at;
            bool aborted = abort_at >= 0 && in_pair > abort_at;
            bool running = in_pair >= 0 && line < pair_lines && !stopped;

            top->pair_start = clock == 0;
            top->pair_abort = abort_at >= 0 && in_pair == abort_at;
            top->line_start = running && in_line == 0;
            top->line_index = static_cast<uint16_t>(std::max(line, 0));
            bool pixel = running && line < height && in_line >= 8 && in_line < 8 + width;
            top->pix_valid = pixel;
            if (pixel) {
                int x = static_cast<int>(in_line - 8);
                top->pix_x = static_cast<uint16_t>(x);
                top->pix_data = static_cast<uint16_t>(sources[pair][line * width + x]);
            }
            bool phase = (now & 1) != 0;
            top->phase = options.divided ? 1 : phase;
            top->eval();

            // Rectified stream
            if (top->rect_valid) {
                int x = top->rect_x, y = top->rect_y;
                if (aborted)
                    report("error: pair %d rectified (%d, %d) after the abort\n", pair, x, y);
                else if (x >= width || y >= height)
                    report("error: pair %d rectified pixel outside the image (%d, %d)\n", pair, x, y);
                else {
                    if (seen.count({y, x}))
                        report("error: pair %d rectified (%d, %d) twice\n", pair, x, y);
                    seen[{y, x}] = top->rect_data;
                    if (line != y + 3)
                        ++late_rows;
                    first_rect_offset = std::min(first_rect_offset, in_line - x);
                    last_rect_offset = std::max(last_rect_offset, in_line - x);
                    if (top->rect_data != expected[pair][y * width + x]) {
                        ++mismatches;
                        report("error: pair %d R(%d, %d) = %d, expected %d\n", pair, x, y, top->rect_data,
                               expected[pair][y * width + x]);
                    }
                }
            }

            // Half-scale stream
            // With the phase tied high every sample must stay for exactly two
            // clocks, and with the phase toggling it shows in one clock only.
            int half_width = width / 2;
            bool half = top->half_valid;
            int key = half ? (top->half_y << 11 | top->half_x) : -1;
            bool continued = half && previous_half == key && half_run > 0;
            if (!continued && half_run > 0 && options.divided && half_run != 2)
                ++hold_errors;
            half_run = continued ? half_run + 1 : (half ? 1 : 0);
            previous_half = key;
            if (half && !options.divided && !phase)
                ++phase_errors;
            if (half && !continued) {
                int x = top->half_x, y = top->half_y;
                if (aborted)
                    report("error: pair %d half (%d, %d) after the abort\n", pair, x, y);
                else if (x >= half_width || y >= height / 2)
                    report("error: pair %d half sample outside the image (%d, %d)\n", pair, x, y);
                else {
                    if (seen_half.count({y, x}))
                        report("error: pair %d half (%d, %d) twice\n", pair, x, y);
                    seen_half[{y, x}] = top->half_data;
                    if (line != 2 * y + 4)
                        ++late_half_rows;
                    first_half_offset = std::min(first_half_offset, in_line - 2 * x);
                    last_half_offset = std::max(last_half_offset, in_line - 2 * x);
                    if (top->half_data != expected_half[pair][y * half_width + x]) {
                        ++half_mismatches;
                        report("error: pair %d Q(%d, %d) = %d, expected %d\n", pair, x, y, top->half_data,
                               expected_half[pair][y * half_width + x]);
                    }
                }
            }

            context->timeInc(1);
            top->clk = 1;
            top->eval();
            context->timeInc(1);
            top->clk = 0;
            top->eval();
        }

        long expected_count = static_cast<long>(width) * height;
        long expected_half_count = expected_count / 4;
        if (pair == options.abort_pair) {
            std::printf("pair %d: aborted after %zu rectified and %zu half-scale samples, %d mismatches\n", pair,
                        seen.size(), seen_half.size(), mismatches + half_mismatches);
            continue;
        }
        std::printf("pair %d: %zu of %ld rectified, %d mismatches, %d outside line period y+3\n", pair, seen.size(),
                    expected_count, mismatches, late_rows);
        std::printf("pair %d: %zu of %ld half-scale, %d mismatches, %d outside line period 2y+4, %ld clocks\n", pair,
                    seen_half.size(), expected_half_count, half_mismatches, late_half_rows, now - start);
        std::printf("pair %d: R(x, y) leaves %ld to %ld clocks, Q(x, y) %ld to %ld clocks after line_start plus x or 2x\n",
                    pair, first_rect_offset, last_rect_offset, first_half_offset, last_half_offset);
        if (first_rect_offset != RECT_OFFSET || last_rect_offset != RECT_OFFSET)
            report("error: pair %d rectified pixels not at line_start + %d + x\n", pair, RECT_OFFSET);
        if (first_half_offset < RECT_OFFSET + 2 || last_half_offset > RECT_OFFSET + 3)
            report("error: pair %d half-scale samples not at line_start + %d + 2x\n", pair, RECT_OFFSET + 2);
        if (static_cast<long>(seen.size()) != expected_count)
            report("error: pair %d rectified %zu samples, expected %ld\n", pair, seen.size(), expected_count);
        if (static_cast<long>(seen_half.size()) != expected_half_count)
            report("error: pair %d gave %zu half-scale samples, expected %ld\n", pair, seen_half.size(),
                   expected_half_count);
        if (late_rows)
            report("error: pair %d has %d rectified samples outside line period y+3\n", pair, late_rows);
        if (late_half_rows)
            report("error: pair %d has %d half-scale samples outside line period 2y+4\n", pair, late_half_rows);
        if (phase_errors)
            report("error: pair %d has half_valid high in %d clocks with the phase low\n", pair, phase_errors);
        if (hold_errors)
            report("error: pair %d has %d half-scale samples with a wrong hold time\n", pair, hold_errors);
    }

    top->final();
    if (errors) {
        std::printf("FAIL: %d errors\n", errors);
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
