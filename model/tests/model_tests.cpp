// Detector model unit tests
#include "detector.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <functional>
#include <sstream>

namespace {

int passed = 0;
int failed = 0;
int checks_failed = 0;

#define CHECK(condition)                                                                      \
    do {                                                                                      \
        if (!(condition)) {                                                                   \
            std::printf("    check failed at line %d: %s\n", __LINE__, #condition);           \
            checks_failed++;                                                                  \
        }                                                                                     \
    } while (0)

#define CHECK_EQUAL(actual, expected)                                                         \
    do {                                                                                      \
        long long actual_value = (long long)(actual), expected_value = (long long)(expected); \
        if (actual_value != expected_value) {                                                 \
            std::printf("    check failed at line %d: %s is %lld, expected %lld\n", __LINE__, \
                        #actual, actual_value, expected_value);                               \
            checks_failed++;                                                                  \
        }                                                                                     \
    } while (0)

void run(const char* name, const std::function<void()>& test) {
    int before = checks_failed;
    try {
        test();
    } catch (const std::exception& error) {
        std::printf("    exception: %s\n", error.what());
        checks_failed++;
    }
    bool ok = checks_failed == before;
    (ok ? passed : failed)++;
    std::printf("%s %s\n", ok ? "pass" : "FAIL", name);
    std::fflush(stdout);
}

std::string work_folder;

std::string work_file(const std::string& name) {
    return work_folder + "/" + name;
}

void write_text(const std::string& path, const std::string& text) {
    std::ofstream stream(path);
    stream << text;
}

std::string read_all(const std::string& path) {
    std::ifstream stream(path, std::ios::binary);
    std::ostringstream text;
    text << stream.rdbuf();
    return text.str();
}

void write_pgm(const std::string& path, const Image& image) {
    std::ofstream stream(path, std::ios::binary);
    stream << "P5\n" << image.width << " " << image.height << "\n4095\n";
    for (int32_t value : image.data) {
        stream.put(char(value >> 8));
        stream.put(char(value & 255));
    }
}

uint32_t pseudo_random(uint32_t& state) {
    state = state * 1664525u + 1013904223u;
    return state >> 8;
}

Settings small_settings() {
    Settings settings;
    settings.scale_of_d = default_scale_of_d(settings.disparity_levels);
    return settings;
}

// Pyramid steps against the table typed from the specification
void test_step_table() {
    const int64_t table[31] = {4096,  4598,  5161,  5793,  6502,  7298,  8192,  9195,  10321, 11585, 13004,
                               14596, 16384, 18390, 20643, 23170, 26008, 29193, 32768, 36781, 41285, 46341,
                               52016, 58386, 65536, 73562, 82570, 92682, 104032, 116772, 131072};
    for (int k = 0; k < 31; k++)
        CHECK_EQUAL(pyramid_step(k), table[k]);
}

// Default scale table at both level counts
void test_scale_table() {
    std::vector<int> table = default_scale_of_d(70);
    CHECK_EQUAL(table.size(), 70);
    for (int d = 0; d < 4; d++)
        CHECK_EQUAL(table[d], NO_SCALE);
    CHECK_EQUAL(table[4], 0);
    CHECK_EQUAL(table[8], 6);
    CHECK_EQUAL(table[16], 12);
    CHECK_EQUAL(table[32], 18);
    CHECK_EQUAL(table[55], 23);

    // Rounding alone would give 24 from d = 61, the table keeps 23 up to 63
    for (int d = 56; d < 64; d++)
        CHECK_EQUAL(table[d], 23);
    CHECK_EQUAL(std::lround(6.0 * std::log2(61 / 4.0)), 24);
    for (int d = 64; d < 70; d++)
        CHECK_EQUAL(table[d], 24);

    std::vector<int> short_table = default_scale_of_d(64);
    CHECK_EQUAL(short_table.size(), 64);
    CHECK(std::equal(short_table.begin(), short_table.end(), table.begin()));
}

// Level count and disparity setting widths from the settings file
void test_level_settings() {
    auto settings_from = [](const std::string& text) {
        write_text(work_file("levels.txt"), text);
        return read_settings(work_file("levels.txt"));
    };
    auto refused = [&](const std::string& text) {
        try {
            settings_from(text);
        } catch (const ModelError&) {
            return true;
        }
        return false;
    };

    Settings settings = settings_from("WIDTH 640\n");
    CHECK_EQUAL(settings.disparity_levels, 70);
    CHECK_EQUAL(settings.scale_of_d.size(), 70);
    CHECK_EQUAL(settings.scale_of_d[66], 24);
    settings = settings_from("disparity_levels 64\n");
    CHECK_EQUAL(settings.disparity_levels, 64);
    CHECK_EQUAL(settings.scale_of_d.size(), 64);
    CHECK_EQUAL(disparity_bits(70), 7);
    CHECK_EQUAL(disparity_bits(64), 6);

    CHECK(refused("disparity_levels 65\n"));
    CHECK(refused("disparity_levels 128\n"));

    // A table of 64 entries is too short at 70 levels
    std::string short_table = "scale_of_d";
    for (int d = 0; d < 64; d++)
        short_table += d < 4 ? " 31" : " 0";
    CHECK(refused(short_table + "\n"));
    CHECK(!refused("disparity_levels 64\n" + short_table + "\n"));
    CHECK(!refused(short_table + " 0 0 0 0 0 0\n"));

    // Disparity settings are 7 bits wide at 70 levels and 6 at 64
    settings = settings_from("PROP_MIN_DISPARITY 66\nU_MARGIN 100\n");
    CHECK_EQUAL(settings.prop_min_disparity, 66);
    CHECK_EQUAL(settings.u_margin, 100);
    CHECK(refused("disparity_levels 64\nPROP_MIN_DISPARITY 66\n"));
    CHECK(refused("disparity_levels 64\nU_MARGIN 64\n"));
    CHECK(!refused("disparity_levels 64\nU_MARGIN 63\n"));
    CHECK(refused("U_MARGIN 128\n"));
    CHECK(refused("PROP_MIN_DISPARITY 70\n"));
}

// CORDIC results worked by hand through the eight iterations
void test_cordic_hand() {
    const int64_t cases[][5] = {
        // gx, gy, magnitude, bin, angle
        {10, 0, 4, 0, 5},   {-10, 0, 4, 0, 5},   {0, 10, 4, 4, 1029},
        {0, -10, 4, 4, -1019}, {10, 10, 6, 1, 497}, {0, 0, 0, 4, 1131},
    };
    for (const auto& entry : cases) {
        int magnitude = -1, bin = -1;
        int64_t angle = -1;
        cordic(entry[0], entry[1], magnitude, bin, &angle);
        CHECK_EQUAL(magnitude, entry[2]);
        CHECK_EQUAL(bin, entry[3]);
        CHECK_EQUAL(angle, entry[4]);
    }
}

// CORDIC against exact angle and magnitude over the whole gradient range
void test_cordic_range() {
    const double gain = cordic_gain() / 4.0;
    int largest = 0, bin_misses = 0;
    double worst = 0.0;
    for (int gx = -255; gx <= 255; gx++) {
        for (int gy = -255; gy <= 255; gy++) {
            int magnitude = 0, bin = 0;
            cordic(gx, gy, magnitude, bin);
            largest = std::max(largest, magnitude);
            worst = std::max(worst, std::fabs(magnitude - std::hypot(gx, gy) * gain));
            if (gx == 0 && gy == 0)
                continue;

            // Compare bins away from the edges only. The residual of eight iterations (0.45 degrees),
            // the rounded ATAN entries and the truncated shifts of short vectors add up to about 1 degree.
            double degrees = std::atan2(gy, gx) * 180.0 / M_PI;
            if (degrees < 0)
                degrees += 180.0;
            if (degrees >= 180.0)
                degrees -= 180.0;
            double edge = std::fmod(degrees, 22.5);
            if (edge < 1.0 || edge > 21.5 || std::hypot(gx, gy) < 8.0)
                continue;
            bin_misses += bin != int(degrees / 22.5);
        }
    }
    CHECK_EQUAL(largest, 148);
    CHECK(worst < 2.0);
    CHECK_EQUAL(bin_misses, 0);
}

// Half-scale average with its rounding
void test_half_scale() {
    Image rectified(2, 2);
    rectified.data = {1, 2, 3, 5};
    CHECK_EQUAL(half_scale(rectified).at(0, 0), 3);
    rectified.data = {1, 1, 1, 2};
    CHECK_EQUAL(half_scale(rectified).at(0, 0), 1);
    rectified.data = {4095, 4095, 4095, 4095};
    CHECK_EQUAL(half_scale(rectified).at(0, 0), 4095);
}

// Census codes of a ramp Q = 10 x + y
void test_census() {
    Image half(5, 5);
    for (int y = 0; y < 5; y++)
        for (int x = 0; x < 5; x++)
            half.at(x, y) = 10 * x + y;
    CHECK_EQUAL(census_code(half, 2, 2), 0x18CCE7);
    CHECK_EQUAL(census_code(half, 0, 0), 0);
    CHECK_EQUAL(census_code(half, 4, 4), 0x18CFFF);
}

// Matcher on a textured view shifted by five pixels
void test_matcher_shift() {
    const int width = 100, height = 12, levels = 16;
    Image left(width, height), right(width, height);
    uint32_t state = 7;
    for (int32_t& value : left.data)
        value = int32_t(pseudo_random(state) % 4000);
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
            right.at(x, y) = left.at(std::min(x + 5, width - 1), y);
    std::vector<int> disparity = stereo_match(left, right, levels);
    int wrong = 0;
    for (int y = 0; y < height; y++) {
        for (int x = 0; x < levels - 1; x++)
            CHECK_EQUAL(disparity[size_t(y) * width + x], -1);
        for (int x = 20; x < 90; x++)
            wrong += disparity[size_t(y) * width + x] != 5;
    }
    CHECK_EQUAL(wrong, 0);
}

// Matcher at 70 levels on a view shifted by 66 pixels
void test_matcher_near() {
    const int width = 200, height = 10, shift = 66;
    Image left(width, height), right(width, height);
    uint32_t state = 11;
    for (int32_t& value : left.data)
        value = int32_t(pseudo_random(state) % 4000);
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
            right.at(x, y) = left.at(std::min(x + shift, width - 1), y);

    // Every pixel from the end of the invalid band finds the shift
    std::vector<int> disparity = stereo_match(left, right, 70);
    int wrong = 0, invalid = 0;
    for (int y = 0; y < height; y++) {
        for (int x = 0; x < 69; x++)
            invalid += disparity[size_t(y) * width + x] == -1;
        for (int x = 69; x < width - 3; x++)
            wrong += disparity[size_t(y) * width + x] != shift;
    }
    CHECK_EQUAL(invalid, 69 * height);
    CHECK_EQUAL(wrong, 0);

    // At 64 levels the shift lies beyond the search
    disparity = stereo_match(left, right, 64);
    int found = 0;
    for (int value : disparity)
        found += value == shift || value == shift - 1;
    CHECK_EQUAL(found, 0);
}

// Block normalization of known blocks
void test_features() {
    int64_t raw[BLOCK_VALUES] = {};
    int features[BLOCK_VALUES];
    raw[0] = 100;
    block_features(raw, features);
    CHECK_EQUAL(features[0], 156);
    CHECK_EQUAL(features[1], 0);

    for (int64_t& value : raw)
        value = 10;
    block_features(raw, features);
    CHECK_EQUAL(features[31], 6);

    for (int64_t& value : raw)
        value = 0;
    raw[5] = 2368;
    block_features(raw, features);
    CHECK_EQUAL(features[5], 249);

    double raw_float[BLOCK_VALUES] = {};
    double features_float[BLOCK_VALUES];
    raw_float[0] = 100.0;
    block_features_float(raw_float, features_float);
    CHECK(std::fabs(features_float[0] - 25600.0 / 164.0) < 1e-9);
}

// Remap words, offset interpolation and bilinear rectification
void test_rectify() {
    RemapGrid grid;
    remap_write_word(grid, 0, 0x03FF0028u);
    CHECK_EQUAL(grid.dx[0][0], 40);
    CHECK_EQUAL(grid.dy[0][0], -1);
    remap_write_word(grid, 1, (40u << 16) | 0x3FFu);
    CHECK_EQUAL(grid.dx[0][1], -1);
    CHECK_EQUAL(grid.dy[0][1], 31);
    remap_write_word(grid, 2, (0x3D8u << 16));
    CHECK_EQUAL(grid.dy[0][2], -32);

    // Interpolate a ramp of 64 sixteenths per node in x
    RemapGrid ramp;
    for (int gy = 0; gy < GRID_ROWS; gy++)
        for (int gx = 0; gx < GRID_COLUMNS; gx++)
            remap_write_word(ramp, gy * GRID_STRIDE + gx, uint32_t(gx % 2 ? 64 : 0));
    int64_t dx16 = 0, dy16 = 0;
    remap_offset(ramp, 32, 0, dx16, dy16);
    CHECK_EQUAL(dx16, 32);
    remap_offset(ramp, 16, 5, dx16, dy16);
    CHECK_EQUAL(dx16, 16);
    CHECK_EQUAL(dy16, 0);

    RemapGrid negative;
    for (int gy = 0; gy < GRID_ROWS; gy++)
        for (int gx = 0; gx < GRID_COLUMNS; gx++)
            remap_write_word(negative, gy * GRID_STRIDE + gx, 0x3FFu);
    remap_offset(negative, 10, 10, dx16, dy16);
    CHECK_EQUAL(dx16, -1);

    // Rectify with a zero grid and with a half-pixel shift
    Image raw(8, 4);
    for (int y = 0; y < 4; y++)
        for (int x = 0; x < 8; x++)
            raw.at(x, y) = 100 + 3 * x + 50 * y;
    RemapGrid zero;
    for (int i = 0; i < GRID_ROWS * GRID_STRIDE; i++)
        remap_write_word(zero, i, 0);
    Image same = rectify(raw, zero);
    CHECK(same.data == raw.data);
    ImageFloat same_float = rectify_float(raw, zero);
    CHECK_EQUAL(same_float.at(3, 2), raw.at(3, 2));

    RemapGrid half;
    for (int i = 0; i < GRID_ROWS * GRID_STRIDE; i++)
        remap_write_word(half, i, 8);
    Image shifted = rectify(raw, half);
    CHECK_EQUAL(shifted.at(0, 0), 102);
    CHECK_EQUAL(shifted.at(7, 0), raw.at(7, 0));
    CHECK(std::fabs(rectify_float(raw, half).at(0, 0) - 101.5) < 1e-9);
}

// Road of the default plane and a hand-made fit
void test_plane() {
    Plane plane = {32768, -4423680};
    CHECK_EQUAL(road(plane, 0), -68);
    CHECK_EQUAL(road(plane, 135), 0);
    CHECK_EQUAL(road(plane, 137), 1);

    Settings settings = small_settings();
    Histograms histograms;
    histograms.reset(270, 240, 64);
    for (int b = 140; b <= 147; b++) {
        histograms.v_at(b, b - 100) = 30;
        histograms.v_at(b, 0) = 400;
    }
    Plane fitted;
    CHECK(fit_plane(histograms, settings, fitted));
    CHECK_EQUAL(fitted.a, 65536);
    CHECK_EQUAL(fitted.b, -6553600);
    settings.fit_min_points = 9;
    CHECK(!fit_plane(histograms, settings, fitted));
}

// Proposal order and the plateau rule
void test_proposals() {
    Settings settings = small_settings();
    Histograms histograms;
    histograms.reset(270, 20, 64);
    histograms.u_at(2, 10) = 30;
    histograms.u_at(5, 20) = 40;
    histograms.u_at(6, 20) = 40;
    histograms.u_at(8, 20) = 25;
    histograms.u_at(10, 12) = 30;
    histograms.u_at(12, 3) = 100;
    std::vector<Proposal> proposals = propose_columns(histograms, settings);
    CHECK_EQUAL(proposals.size(), 4);
    if (proposals.size() == 4) {
        CHECK_EQUAL(proposals[0].column, 5);
        CHECK_EQUAL(proposals[1].column, 8);
        CHECK_EQUAL(proposals[2].column, 10);
        CHECK_EQUAL(proposals[3].column, 2);
        CHECK_EQUAL(proposals[3].disparity, 10);
    }
}

// ROI position worked by hand and lane packing
void test_placement() {
    Settings settings = small_settings();
    Plane plane = {32768, -4423680};
    std::vector<Roi> rois;
    std::vector<DroppedProposal> dropped;
    place_rois({{100, 8}, {101, 8}, {150, 3}, {130, 8}}, plane, settings, rois, dropped);
    CHECK_EQUAL(rois.size(), 3);
    CHECK_EQUAL(dropped.size(), 1);
    if (rois.size() == 3) {
        CHECK_EQUAL(rois[0].scale, 6);
        CHECK_EQUAL(rois[0].x0, 763);
        CHECK_EQUAL(rois[0].y0, 468);
        CHECK_EQUAL(rois[1].lane, 1);
        CHECK_EQUAL(rois[2].lane, 0);
        CHECK_EQUAL(rois[2].slot, 1);
    }
    if (dropped.size() == 1)
        CHECK_EQUAL(dropped[0].reason, DROP_NO_SCALE);

    // Fill every lane at one spot, repeat placed ROIs, then go over the cap
    std::vector<Proposal> crowd;
    for (int n = 0; n < 130; n++)
        crowd.push_back({100 + n % 10, 8});
    place_rois(crowd, plane, settings, rois, dropped);
    CHECK_EQUAL(rois.size(), 4);
    CHECK_EQUAL(dropped.size(), 126);
    int duplicates = 0;
    for (const DroppedProposal& drop : dropped)
        duplicates += drop.reason == DROP_DUPLICATE;
    CHECK_EQUAL(duplicates, 48);
    if (dropped.size() == 126) {
        CHECK_EQUAL(dropped[0].reason, DROP_NO_LANE);
        CHECK_EQUAL(dropped[6].reason, DROP_DUPLICATE);
        CHECK_EQUAL(dropped[125].reason, DROP_OVER_CAP);
    }
}

// ROIs of scale 24 are 16 cells high and sit against the bottom edge
void test_placement_near() {
    Settings settings = small_settings();
    Plane plane = {32768, -4423680};
    std::vector<Roi> rois;
    std::vector<DroppedProposal> dropped;
    CHECK_EQUAL(roi_rows(settings, 23), 18);
    CHECK_EQUAL(roi_rows(settings, 24), 16);
    settings.roi_height = 17;
    CHECK_EQUAL(roi_rows(settings, 24), 16);
    settings.roi_height = 16;
    CHECK_EQUAL(roi_rows(settings, 24), 16);
    CHECK_EQUAL(roi_rows(settings, 0), 16);
    settings.roi_height = 18;

    // Foot bin 267 gives Y0 = 1070 - 976 = 94, clamped to 1079 - 1041 = 38
    place_rois({{75, 66}, {150, 63}, {200, 69}}, plane, settings, rois, dropped);
    CHECK_EQUAL(rois.size(), 3);
    CHECK_EQUAL(dropped.size(), 0);
    if (rois.size() == 3) {
        CHECK_EQUAL(rois[0].scale, 24);
        CHECK_EQUAL(rois[0].x0, 276);
        CHECK_EQUAL(rois[0].y0, 38);
        CHECK_EQUAL(rois[1].scale, 23);
        CHECK_EQUAL(rois[1].y0, 38);
        CHECK_EQUAL(rois[1].x0, 912);
        CHECK_EQUAL(rois[1].lane, 1);
        CHECK_EQUAL(rois[2].scale, 24);
        CHECK_EQUAL(rois[2].x0, 1262);
        CHECK_EQUAL(rois[2].lane, 0);
        CHECK_EQUAL(rois[2].slot, 1);
    }

    // The 18-cell ROI of scale 24 and the ROI of scale 25 do not fit
    settings.scale_of_d[66] = 25;
    place_rois({{75, 66}}, plane, settings, rois, dropped);
    CHECK_EQUAL(rois.size(), 0);
    CHECK_EQUAL(dropped.size(), 1);
    if (dropped.size() == 1)
        CHECK_EQUAL(dropped[0].reason, DROP_TOO_LARGE);
}

// One window row at scale 24, its position and size worked by hand
void test_windows_near() {
    Settings settings = small_settings();
    Image rectified(1920, 1080);
    uint32_t state = 5;
    for (int32_t& value : rectified.data)
        value = int32_t(pseudo_random(state) % 4096);
    std::vector<int> weights(WINDOW_FEATURES, 1);
    Roi roi;
    roi.x0 = 600;
    roi.y0 = 38;
    roi.scale = 24;
    std::vector<WindowResult> windows = score_rois(rectified, {roi}, settings, weights);
    CHECK_EQUAL(windows.size(), 3);
    if (windows.size() == 3) {
        CHECK_EQUAL(windows[2].x, 744);
        CHECK_EQUAL(windows[2].y, 54);
        CHECK_EQUAL(windows[2].width, 512);
        CHECK_EQUAL(windows[2].height, 1024);
        CHECK_EQUAL(windows[2].j, 0);
    }

    // The floating-point reference reads the same 16-cell ROI
    ImageFloat rectified_float(1920, 1080);
    for (size_t i = 0; i < rectified.data.size(); i++)
        rectified_float.data[i] = rectified.data[i];
    std::vector<double> weights_float(WINDOW_FEATURES, 1.0);
    score_rois_float(rectified_float, {roi}, settings, weights_float, 0.0, 0.0, windows);
    for (const WindowResult& window : windows)
        CHECK(std::fabs(window.score_float - double(window.score)) < 0.1 * double(window.score));

    // The ROI of scale 23 at the same place still has three window rows
    roi.scale = 23;
    windows = score_rois(rectified, {roi}, settings, weights);
    CHECK_EQUAL(windows.size(), 9);
}

// Overlap test and greedy suppression
void test_merge() {
    Detection first = {0, 0, 0, 32, 64, 100};
    Detection second = {0, 16, 0, 32, 64, 90};
    CHECK(!detections_overlap(first, second));
    second.x = 15;
    CHECK(detections_overlap(first, second));

    Detection third = {0, 200, 0, 32, 64, 95};
    std::vector<Detection> kept = merge_detections({second, third, first});
    CHECK_EQUAL(kept.size(), 2);
    if (kept.size() == 2) {
        CHECK_EQUAL(kept[0].score, 100);
        CHECK_EQUAL(kept[1].score, 95);
    }
}

// Record layouts packed by hand
void test_records() {
    Detection detection = {5, 0x123, 0x456, 32, 64, -1};
    CHECK(detection_record(detection) == 0x0A2468ACFFFFFFFFull);

    EndOfFrame end;
    end.stereo_lost = true;
    end.aborted = true;
    end.sequence = 0xABC;
    end.detections_sent = 3;
    end.rois_placed = 7;
    end.proposals_dropped = 300;
    end.windows_scored = 63;
    CHECK(end_of_frame_record(end) == 0xAAAF0060FFE0003Full);
}

// Weight files in both widths and rejected input
void test_readers() {
    std::string path = work_file("weights9.hex");
    std::string text = "// test\n1ff\nfff\n0ff\n100\nf00\n";
    for (int n = 5; n < WINDOW_FEATURES; n++)
        text += "000\n";
    write_text(path, text);
    std::vector<int> weights = read_weights(path, 9);
    CHECK_EQUAL(weights[0], -1);
    CHECK_EQUAL(weights[1], -1);
    CHECK_EQUAL(weights[2], 255);
    CHECK_EQUAL(weights[3], -256);
    CHECK_EQUAL(weights[4], -256);
    weights = read_weights(path, 12);
    CHECK_EQUAL(weights[0], 511);
    CHECK_EQUAL(weights[1], -1);

    bool threw = false;
    write_text(path, "e00\n" + text);
    try {
        read_weights(path, 9);
    } catch (const ModelError&) {
        threw = true;
    }
    CHECK(threw);

    threw = false;
    write_text(work_file("bad_settings.txt"), "WIDTH 640\nHIEGHT 160\n");
    try {
        read_settings(work_file("bad_settings.txt"));
    } catch (const ModelError&) {
        threw = true;
    }
    CHECK(threw);
}

// Two runs over the same inputs give the same files
void test_determinism() {
    const int width = 320, height = 80;
    Image left(width, height), right(width, height);
    uint32_t state = 99;
    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++) {
            int texture = int(pseudo_random(state) % 1500) + 500;
            left.at(x, y) = (x >= 140 && x < 180 && y < 64) ? 3500 - texture / 4 : texture;
        }
    }
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
            right.at(x, y) = left.at(std::min(x + 12, width - 1), y);
    write_pgm(work_file("left.pgm"), left);
    write_pgm(work_file("right.pgm"), right);

    std::string grid;
    for (int i = 0; i < 576; i++)
        grid += "00000000\n";
    write_text(work_file("grid.hex"), grid);
    std::string weights;
    for (int n = 0; n < WINDOW_FEATURES; n++)
        weights += (n % 8 == 0) ? "010\n" : "ffe\n";
    write_text(work_file("weights.hex"), weights);
    write_text(work_file("settings.txt"),
               "WIDTH 320\nHEIGHT 80\nFIT_FIRST_BIN 0\nFIT_MIN_POINTS 2\nPROP_MIN_COUNT 10\nROI_WIDTH 8\n"
               "ROI_HEIGHT 16\nCLF_BIAS 0\nCLF_THRESHOLD 0\nscale_of_d 31 31 31 31 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 "
               "0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 "
               "0 0 0 0 0 0\n"
               "remap_left grid.hex\nremap_right grid.hex\nweights weights.hex\n");
    write_text(work_file("pairs.txt"), "left.pgm right.pgm\nleft.pgm right.pgm lost\nempty\nleft.pgm right.pgm\n");

    RunOptions options;
    options.settings = work_file("settings.txt");
    options.pairs = work_file("pairs.txt");
    options.quiet = true;
    options.out = work_file("run_a");
    run_pairs(options);
    options.out = work_file("run_b");
    run_pairs(options);

    int files = 0;
    for (const auto& entry : std::filesystem::directory_iterator(work_file("run_a"))) {
        std::string name = entry.path().filename().string();
        CHECK(read_all(entry.path().string()) == read_all(work_file("run_b/" + name)));
        files++;
    }
    CHECK_EQUAL(files, 1 + 4 * 4);

    // Check that pair 1 scored windows and the empty pair reset the state
    std::string records = read_all(work_file("run_a/records.hex"));
    CHECK(!read_all(work_file("run_a/windows_1.txt")).empty());
    CHECK(read_all(work_file("run_a/windows_3.txt")).empty());
    CHECK(records.find("9000800000000000") != std::string::npos);
}

} // namespace

int main(int argc, char** argv) {
    work_folder = argc > 1 ? argv[1] : "build/model/test_work";
    std::filesystem::create_directories(work_folder);

    run("step table", test_step_table);
    run("default scale table", test_scale_table);
    run("level settings", test_level_settings);
    run("cordic by hand", test_cordic_hand);
    run("cordic over the gradient range", test_cordic_range);
    run("half scale", test_half_scale);
    run("census codes", test_census);
    run("matcher on a shifted view", test_matcher_shift);
    run("matcher at 70 levels", test_matcher_near);
    run("block features", test_features);
    run("rectify", test_rectify);
    run("plane fit", test_plane);
    run("proposals", test_proposals);
    run("roi placement", test_placement);
    run("roi placement at scale 24", test_placement_near);
    run("windows at scale 24", test_windows_near);
    run("merge", test_merge);
    run("records", test_records);
    run("readers", test_readers);
    run("determinism", test_determinism);

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
