// Detector model
#pragma once

#include <array>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

struct ModelError : std::runtime_error {
    explicit ModelError(const std::string& message) : std::runtime_error(message) {}
};

// Images

struct Image {
    int width = 0;
    int height = 0;
    std::vector<int32_t> data;

    Image() = default;
    Image(int w, int h) : width(w), height(h), data(size_t(w) * h, 0) {}
    int32_t at(int x, int y) const { return data[size_t(y) * width + x]; }
    int32_t& at(int x, int y) { return data[size_t(y) * width + x]; }
};

struct ImageFloat {
    int width = 0;
    int height = 0;
    std::vector<double> data;

    ImageFloat() = default;
    ImageFloat(int w, int h) : width(w), height(h), data(size_t(w) * h, 0.0) {}
    double at(int x, int y) const { return data[size_t(y) * width + x]; }
    double& at(int x, int y) { return data[size_t(y) * width + x]; }
};

// Remap grid

constexpr int GRID_COLUMNS = 31;
constexpr int GRID_ROWS = 18;
constexpr int GRID_STRIDE = 32;

struct RemapGrid {
    int dx[GRID_ROWS][GRID_COLUMNS] = {};
    int dy[GRID_ROWS][GRID_COLUMNS] = {};
    bool loaded[GRID_ROWS][GRID_COLUMNS] = {};
};

void remap_write_word(RemapGrid& grid, int index, uint32_t word);

// Settings

struct Settings {
    int64_t width = 1920;
    int64_t height = 1080;
    int64_t line_period = 2940;
    int64_t pair_lines = 1125;
    int64_t u_margin = 2;
    int64_t fit_first_bin = 135;
    int64_t fit_last_bin = 259;
    int64_t fit_min_count = 20;
    int64_t fit_min_points = 8;
    int64_t default_plane_a = 32768;
    int64_t default_plane_b = -4423680;
    int64_t prop_min_disparity = 4;
    int64_t prop_min_count = 24;
    int64_t roi_width = 10;
    int64_t roi_height = 18;
    int64_t clf_bias = 0;
    int64_t clf_threshold = 0;
    bool have_clf_bias = false;
    bool have_clf_threshold = false;

    int disparity_levels = 70;
    int weight_bits = 12;
    std::vector<int> scale_of_d;
    bool have_scale_of_d = false;

    std::string remap_left;
    std::string remap_right;
    std::string weights;
    std::string weights_float;

    double clf_bias_float = 0.0;
    double clf_threshold_float = 0.0;
    bool have_clf_bias_float = false;
    bool have_clf_threshold_float = false;
};

std::vector<int> default_scale_of_d(int levels);
int disparity_bits(int levels);

// Pair list

struct PairEntry {
    bool empty = false;
    bool stereo_lost = false;
    bool aborted = false;
    std::string left;
    std::string right;
    int line = 0;
};

// Crop list for feature mode

struct CropEntry {
    std::string image;
    int x0 = 0;
    int y0 = 0;
    int scale = 0;
    int line = 0;
};

// Readers

std::string resolve_path(const std::string& path, const std::string& list_file);
Image read_pgm(const std::string& path);
RemapGrid read_remap(const std::string& path);
std::vector<int> read_weights(const std::string& path, int bits);
std::vector<double> read_weights_float(const std::string& path, bool& have_bias, double& bias);
Settings read_settings(const std::string& path);
std::vector<PairEntry> read_pairs(const std::string& path);
std::vector<CropEntry> read_crops(const std::string& path);

// Rectify and half scale

void remap_offset(const RemapGrid& grid, int x, int y, int64_t& dx16, int64_t& dy16);
Image rectify(const Image& raw, const RemapGrid& grid);
ImageFloat rectify_float(const Image& raw, const RemapGrid& grid);
Image half_scale(const Image& rectified);
void check_grid_coverage(const RemapGrid& grid, int width, int height, const std::string& name);

// Stereo matcher

uint32_t census_code(const Image& half, int x, int y);
std::vector<int> stereo_match(const Image& left, const Image& right, int levels);

// Ground plane and proposals

struct Plane {
    int64_t a = 0;
    int64_t b = 0;
};

int64_t road(const Plane& plane, int64_t bin);

struct Histograms {
    int bins = 0;
    int columns = 0;
    int levels = 0;
    std::vector<int> v;
    std::vector<int> u;

    void reset(int bin_count, int column_count, int level_count);
    void clear();
    void accumulate(const std::vector<int>& disparity, int half_width, int half_height,
                    const Plane& plane, int64_t u_margin);
    int& v_at(int bin, int d) { return v[size_t(bin) * levels + d]; }
    int& u_at(int column, int d) { return u[size_t(column) * levels + d]; }
};

bool fit_plane(Histograms& histograms, const Settings& settings, Plane& result);

struct Proposal {
    int column = 0;
    int disparity = 0;
};

std::vector<Proposal> propose_columns(Histograms& histograms, const Settings& settings);

// ROI placement

constexpr int LANES = 4;
constexpr int LANE_SLOTS = 32;
constexpr int PROPOSAL_CAP = 128;
constexpr int NO_SCALE = 31;
constexpr int SHORT_ROI_SCALE = 24;
constexpr int SHORT_ROI_HEIGHT = 16;

enum DropReason { DROP_NO_SCALE = 1, DROP_TOO_LARGE = 2, DROP_NO_LANE = 3, DROP_OVER_CAP = 4, DROP_DUPLICATE = 5 };

struct Roi {
    int lane = 0;
    int slot = 0;
    int x0 = 0;
    int y0 = 0;
    int scale = 0;
    int column = 0;
    int disparity = 0;
};

struct DroppedProposal {
    int reason = 0;
    int column = 0;
    int disparity = 0;
};

int64_t pyramid_step(int scale);
int roi_rows(const Settings& settings, int scale);
void place_rois(const std::vector<Proposal>& proposals, const Plane& plane, const Settings& settings,
                std::vector<Roi>& rois, std::vector<DroppedProposal>& dropped);

// Pyramid lanes and features

constexpr int BINS = 8;
constexpr int BLOCK_VALUES = 32;
constexpr int WINDOW_CELLS_X = 8;
constexpr int WINDOW_CELLS_Y = 16;
constexpr int WINDOW_BLOCKS_X = 7;
constexpr int WINDOW_BLOCKS_Y = 15;
constexpr int WINDOW_BLOCKS = WINDOW_BLOCKS_X * WINDOW_BLOCKS_Y;
constexpr int WINDOW_FEATURES = WINDOW_BLOCKS * BLOCK_VALUES;

void cordic(int64_t gx, int64_t gy, int& magnitude, int& bin, int64_t* angle = nullptr);
double cordic_gain();

struct CellGrid {
    int cells_x = 0;
    int cells_y = 0;
    std::vector<int64_t> bins;
    int64_t& at(int i, int j, int b) { return bins[(size_t(j) * cells_x + i) * BINS + b]; }
    int64_t at(int i, int j, int b) const { return bins[(size_t(j) * cells_x + i) * BINS + b]; }
};

struct CellGridFloat {
    int cells_x = 0;
    int cells_y = 0;
    std::vector<double> bins;
    double& at(int i, int j, int b) { return bins[(size_t(j) * cells_x + i) * BINS + b]; }
    double at(int i, int j, int b) const { return bins[(size_t(j) * cells_x + i) * BINS + b]; }
};

CellGrid roi_cells(const Image& rectified, int x0, int y0, int scale, int cells_x, int cells_y);
CellGridFloat roi_cells_float(const ImageFloat& rectified, int x0, int y0, int scale, int cells_x,
                              int cells_y);
void block_features(const int64_t raw[BLOCK_VALUES], int features[BLOCK_VALUES]);
void block_features_float(const double raw[BLOCK_VALUES], double features[BLOCK_VALUES]);
void block_raw(const CellGrid& cells, int bx, int by, int64_t raw[BLOCK_VALUES]);
void block_raw_float(const CellGridFloat& cells, int bx, int by, double raw[BLOCK_VALUES]);
std::vector<int> window_features(const CellGrid& cells, int i, int j);
std::vector<double> window_features_float(const CellGridFloat& cells, int i, int j);

// Window scores

struct WindowResult {
    int scale = 0;
    int x = 0;
    int y = 0;
    int width = 0;
    int height = 0;
    int64_t score = 0;
    bool detect = false;
    double score_float = 0.0;
    bool detect_float = false;
    int roi = 0;
    int i = 0;
    int j = 0;
};

int64_t wrap_int32(int64_t value);
std::vector<WindowResult> score_rois(const Image& rectified, const std::vector<Roi>& rois,
                                     const Settings& settings, const std::vector<int>& weights);
void score_rois_float(const ImageFloat& rectified, const std::vector<Roi>& rois, const Settings& settings,
                      const std::vector<double>& weights, double bias, double threshold,
                      std::vector<WindowResult>& windows);
void sort_windows(std::vector<WindowResult>& windows);

// Merge and records

constexpr int DETECTION_CAP = 256;

struct Detection {
    int scale = 0;
    int x = 0;
    int y = 0;
    int width = 0;
    int height = 0;
    int64_t score = 0;
};

bool detections_overlap(const Detection& first, const Detection& second);
std::vector<Detection> merge_detections(std::vector<Detection> detections);

struct EndOfFrame {
    bool stereo_lost = false;
    bool empty = false;
    bool aborted = false;
    bool overflow = false;
    int sequence = 0;
    int detections_sent = 0;
    int rois_placed = 0;
    int proposals_dropped = 0;
    int windows_scored = 0;
};

uint64_t detection_record(const Detection& detection);
uint64_t end_of_frame_record(const EndOfFrame& end);

// Runs

struct RunOptions {
    std::string settings;
    std::string pairs;
    std::string out;
    bool with_float = false;
    bool quiet = false;
};

void run_pairs(const RunOptions& options);
void run_features(const std::string& crops, const std::string& out, bool fixed, bool quiet);
