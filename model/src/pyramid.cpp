// Pyramid lanes, features and window scores
#include "detector.h"

#include <algorithm>
#include <cmath>

namespace {

const int64_t ATAN_TABLE[8] = {512, 302, 160, 81, 41, 20, 10, 5};

void check_roi_bounds(int width, int height, int x0, int y0, int64_t step, int cells_x, int cells_y) {
    int64_t last_x = x0 + (((4 * int64_t(cells_x) + 1) * step) >> 12) + 1;
    int64_t last_y = y0 + (((4 * int64_t(cells_y) + 1) * step) >> 12) + 1;
    if (x0 < 0 || y0 < 0 || last_x > width - 1 || last_y > height - 1)
        throw ModelError("ROI at " + std::to_string(x0) + "," + std::to_string(y0) + " reaches " +
                         std::to_string(last_x) + "," + std::to_string(last_y) + " outside the " +
                         std::to_string(width) + "x" + std::to_string(height) + " image");
}

} // namespace

void cordic(int64_t gx, int64_t gy, int& magnitude, int& bin, int64_t* angle) {
    int64_t x = gx < 0 ? -4 * gx : 4 * gx;
    int64_t y = gx < 0 ? -4 * gy : 4 * gy;
    int64_t z = 0;
    for (int i = 0; i < 8; i++) {
        int64_t next_x, next_y;
        if (y >= 0) {
            next_x = x + (y >> i);
            next_y = y - (x >> i);
            z += ATAN_TABLE[i];
        } else {
            next_x = x - (y >> i);
            next_y = y + (x >> i);
            z -= ATAN_TABLE[i];
        }
        x = next_x;
        y = next_y;
    }
    magnitude = int(x >> 4);
    bin = int((z & 2047) >> 8);
    if (angle)
        *angle = z;
}

double cordic_gain() {
    double gain = 1.0;
    for (int i = 0; i < 8; i++)
        gain *= std::sqrt(1.0 + std::ldexp(1.0, -2 * i));
    return gain;
}

CellGrid roi_cells(const Image& rectified, int x0, int y0, int scale, int cells_x, int cells_y) {
    const int64_t step = pyramid_step(scale);
    check_roi_bounds(rectified.width, rectified.height, x0, y0, step, cells_x, cells_y);

    // Resample the scaled pixels
    const int columns = 4 * cells_x + 2, rows = 4 * cells_y + 2;
    std::vector<int64_t> ix(columns), fx(columns);
    for (int u = 0; u < columns; u++) {
        int64_t xs = u * step;
        ix[u] = x0 + (xs >> 12);
        fx[u] = (xs >> 8) & 15;
    }
    std::vector<int64_t> scaled(size_t(columns) * rows);
    for (int v = 0; v < rows; v++) {
        int64_t ys = v * step;
        int iy = int(y0 + (ys >> 12));
        int64_t fy = (ys >> 8) & 15;
        for (int u = 0; u < columns; u++) {
            int x = int(ix[u]);
            int64_t top = int64_t(rectified.at(x, iy)) * (16 - fx[u]) + int64_t(rectified.at(x + 1, iy)) * fx[u];
            int64_t bottom =
                int64_t(rectified.at(x, iy + 1)) * (16 - fx[u]) + int64_t(rectified.at(x + 1, iy + 1)) * fx[u];
            scaled[size_t(v) * columns + u] = std::min<int64_t>(255, (top * (16 - fy) + bottom * fy + 2048) >> 12);
        }
    }

    // Accumulate gradient magnitudes into cells
    CellGrid cells;
    cells.cells_x = cells_x;
    cells.cells_y = cells_y;
    cells.bins.assign(size_t(cells_x) * cells_y * BINS, 0);
    auto p = [&](int u, int v) { return scaled[size_t(v) * columns + u]; };
    for (int v = 0; v < 4 * cells_y; v++) {
        for (int u = 0; u < 4 * cells_x; u++) {
            int64_t gx = p(u + 2, v + 1) - p(u, v + 1);
            int64_t gy = p(u + 1, v + 2) - p(u + 1, v);
            int magnitude = 0, bin = 0;
            cordic(gx, gy, magnitude, bin);
            cells.at(u >> 2, v >> 2, bin) += magnitude;
        }
    }
    return cells;
}

CellGridFloat roi_cells_float(const ImageFloat& rectified, int x0, int y0, int scale, int cells_x,
                              int cells_y) {
    const int64_t step = pyramid_step(scale);
    check_roi_bounds(rectified.width, rectified.height, x0, y0, step, cells_x, cells_y);
    const double pitch = step / 4096.0;

    // Resample at exact positions
    const int columns = 4 * cells_x + 2, rows = 4 * cells_y + 2;
    std::vector<double> scaled(size_t(columns) * rows);
    for (int v = 0; v < rows; v++) {
        double ys = v * pitch;
        int iy = y0 + int(std::floor(ys));
        double fy = ys - std::floor(ys);
        for (int u = 0; u < columns; u++) {
            double xs = u * pitch;
            int x = x0 + int(std::floor(xs));
            double fx = xs - std::floor(xs);
            double top = rectified.at(x, iy) * (1.0 - fx) + rectified.at(x + 1, iy) * fx;
            double bottom = rectified.at(x, iy + 1) * (1.0 - fx) + rectified.at(x + 1, iy + 1) * fx;
            scaled[size_t(v) * columns + u] = (top * (1.0 - fy) + bottom * fy) / 16.0;
        }
    }

    // Bin exact angles, magnitudes in CORDIC units
    const double gain = cordic_gain() / 4.0;
    const double bin_width = M_PI / BINS;
    CellGridFloat cells;
    cells.cells_x = cells_x;
    cells.cells_y = cells_y;
    cells.bins.assign(size_t(cells_x) * cells_y * BINS, 0.0);
    auto p = [&](int u, int v) { return scaled[size_t(v) * columns + u]; };
    for (int v = 0; v < 4 * cells_y; v++) {
        for (int u = 0; u < 4 * cells_x; u++) {
            double gx = p(u + 2, v + 1) - p(u, v + 1);
            double gy = p(u + 1, v + 2) - p(u + 1, v);
            double angle = std::atan2(gy, gx);
            if (angle < 0.0)
                angle += M_PI;
            if (angle >= M_PI)
                angle -= M_PI;
            int bin = std::min(BINS - 1, int(std::floor(angle / bin_width)));
            cells.at(u >> 2, v >> 2, bin) += std::hypot(gx, gy) * gain;
        }
    }
    return cells;
}

void block_raw(const CellGrid& cells, int bx, int by, int64_t raw[BLOCK_VALUES]) {
    const int corner_x[4] = {0, 1, 0, 1};
    const int corner_y[4] = {0, 0, 1, 1};
    for (int cell = 0; cell < 4; cell++)
        for (int bin = 0; bin < BINS; bin++)
            raw[cell * BINS + bin] = cells.at(bx + corner_x[cell], by + corner_y[cell], bin);
}

void block_raw_float(const CellGridFloat& cells, int bx, int by, double raw[BLOCK_VALUES]) {
    const int corner_x[4] = {0, 1, 0, 1};
    const int corner_y[4] = {0, 0, 1, 1};
    for (int cell = 0; cell < 4; cell++)
        for (int bin = 0; bin < BINS; bin++)
            raw[cell * BINS + bin] = cells.at(bx + corner_x[cell], by + corner_y[cell], bin);
}

void block_features(const int64_t raw[BLOCK_VALUES], int features[BLOCK_VALUES]) {
    int64_t sum = 0;
    for (int k = 0; k < BLOCK_VALUES; k++)
        sum += raw[k];
    int64_t reciprocal = (int64_t(1) << 22) / (sum + 64);
    for (int k = 0; k < BLOCK_VALUES; k++)
        features[k] = int(std::min<int64_t>(255, (raw[k] * reciprocal) >> 14));
}

void block_features_float(const double raw[BLOCK_VALUES], double features[BLOCK_VALUES]) {
    double sum = 0.0;
    for (int k = 0; k < BLOCK_VALUES; k++)
        sum += raw[k];
    for (int k = 0; k < BLOCK_VALUES; k++)
        features[k] = 256.0 * raw[k] / (sum + 64.0);
}

std::vector<int> window_features(const CellGrid& cells, int i, int j) {
    std::vector<int> features(WINDOW_FEATURES);
    for (int by = 0; by < WINDOW_BLOCKS_Y; by++) {
        for (int bx = 0; bx < WINDOW_BLOCKS_X; bx++) {
            int64_t raw[BLOCK_VALUES];
            block_raw(cells, i + bx, j + by, raw);
            block_features(raw, &features[size_t(by * WINDOW_BLOCKS_X + bx) * BLOCK_VALUES]);
        }
    }
    return features;
}

std::vector<double> window_features_float(const CellGridFloat& cells, int i, int j) {
    std::vector<double> features(WINDOW_FEATURES);
    for (int by = 0; by < WINDOW_BLOCKS_Y; by++) {
        for (int bx = 0; bx < WINDOW_BLOCKS_X; bx++) {
            double raw[BLOCK_VALUES];
            block_raw_float(cells, i + bx, j + by, raw);
            block_features_float(raw, &features[size_t(by * WINDOW_BLOCKS_X + bx) * BLOCK_VALUES]);
        }
    }
    return features;
}

int64_t wrap_int32(int64_t value) {
    return int64_t(int32_t(uint32_t(uint64_t(value))));
}

std::vector<WindowResult> score_rois(const Image& rectified, const std::vector<Roi>& rois,
                                     const Settings& settings, const std::vector<int>& weights) {
    const int rw = int(settings.roi_width);
    std::vector<WindowResult> windows;
    for (size_t r = 0; r < rois.size(); r++) {
        const Roi& roi = rois[r];
        const int rh = roi_rows(settings, roi.scale);
        const int64_t step = pyramid_step(roi.scale);
        CellGrid cells = roi_cells(rectified, roi.x0, roi.y0, roi.scale, rw, rh);

        // Normalize every block of the ROI once
        const int blocks_x = rw - 1, blocks_y = rh - 1;
        std::vector<int> features(size_t(blocks_x) * blocks_y * BLOCK_VALUES);
        for (int by = 0; by < blocks_y; by++) {
            for (int bx = 0; bx < blocks_x; bx++) {
                int64_t raw[BLOCK_VALUES];
                block_raw(cells, bx, by, raw);
                block_features(raw, &features[size_t(by * blocks_x + bx) * BLOCK_VALUES]);
            }
        }

        // Score every window position
        for (int j = 0; j <= rh - WINDOW_CELLS_Y; j++) {
            for (int i = 0; i <= rw - WINDOW_CELLS_X; i++) {
                int64_t sum = settings.clf_bias;
                for (int by = 0; by < WINDOW_BLOCKS_Y; by++) {
                    for (int bx = 0; bx < WINDOW_BLOCKS_X; bx++) {
                        const int* block = &features[size_t((j + by) * blocks_x + i + bx) * BLOCK_VALUES];
                        const int* weight = &weights[size_t(by * WINDOW_BLOCKS_X + bx) * BLOCK_VALUES];
                        for (int k = 0; k < BLOCK_VALUES; k++)
                            sum += int64_t(weight[k]) * block[k];
                    }
                }
                WindowResult window;
                window.scale = roi.scale;
                window.x = int(roi.x0 + (((4 * int64_t(i) + 1) * step) >> 12));
                window.y = int(roi.y0 + (((4 * int64_t(j) + 1) * step) >> 12));
                window.width = int((32 * step) >> 12);
                window.height = int((64 * step) >> 12);
                window.score = wrap_int32(sum);
                window.detect = window.score >= settings.clf_threshold;
                window.roi = int(r);
                window.i = i;
                window.j = j;
                windows.push_back(window);
            }
        }
    }
    return windows;
}

void score_rois_float(const ImageFloat& rectified, const std::vector<Roi>& rois, const Settings& settings,
                      const std::vector<double>& weights, double bias, double threshold,
                      std::vector<WindowResult>& windows) {
    const int rw = int(settings.roi_width);
    std::vector<CellGridFloat> cells(rois.size());
    std::vector<bool> ready(rois.size(), false);
    for (WindowResult& window : windows) {
        const Roi& roi = rois[window.roi];
        if (!ready[window.roi]) {
            cells[window.roi] =
                roi_cells_float(rectified, roi.x0, roi.y0, roi.scale, rw, roi_rows(settings, roi.scale));
            ready[window.roi] = true;
        }
        std::vector<double> features = window_features_float(cells[window.roi], window.i, window.j);
        double sum = bias;
        for (int n = 0; n < WINDOW_FEATURES; n++)
            sum += weights[n] * features[n];
        window.score_float = sum;
        window.detect_float = sum >= threshold;
    }
}

void sort_windows(std::vector<WindowResult>& windows) {
    std::stable_sort(windows.begin(), windows.end(), [](const WindowResult& first, const WindowResult& second) {
        if (first.scale != second.scale)
            return first.scale < second.scale;
        if (first.y != second.y)
            return first.y < second.y;
        if (first.x != second.x)
            return first.x < second.x;
        return first.score < second.score;
    });
}
