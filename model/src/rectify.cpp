// Rectify and half scale
#include "detector.h"

#include <algorithm>
#include <cmath>

void check_grid_coverage(const RemapGrid& grid, int width, int height, const std::string& name) {
    int last_x = ((width - 1) >> 6) + 1;
    int last_y = ((height - 1) >> 6) + 1;
    if (last_x >= GRID_COLUMNS || last_y >= GRID_ROWS)
        throw ModelError(name + ": image of " + std::to_string(width) + "x" + std::to_string(height) +
                         " is larger than the remap grid covers");
    for (int gy = 0; gy <= last_y; gy++)
        for (int gx = 0; gx <= last_x; gx++)
            if (!grid.loaded[gy][gx])
                throw ModelError(name + ": remap node gx " + std::to_string(gx) + " gy " + std::to_string(gy) +
                                 " is not in the file");
}

void remap_offset(const RemapGrid& grid, int x, int y, int64_t& dx16, int64_t& dy16) {
    int gx = x >> 6, fx = x & 63;
    int gy = y >> 6, fy = y & 63;

    auto interpolate = [&](const int (&node)[GRID_ROWS][GRID_COLUMNS]) {
        int64_t v0 = int64_t(64 - fy) * node[gy][gx] + int64_t(fy) * node[gy + 1][gx];
        int64_t v1 = int64_t(64 - fy) * node[gy][gx + 1] + int64_t(fy) * node[gy + 1][gx + 1];
        return (int64_t(64 - fx) * v0 + int64_t(fx) * v1 + 2048) >> 12;
    };
    dx16 = interpolate(grid.dx);
    dy16 = interpolate(grid.dy);
}

Image rectify(const Image& raw, const RemapGrid& grid) {
    const int64_t w = raw.width, h = raw.height;
    Image result(raw.width, raw.height);
    for (int y = 0; y < raw.height; y++) {
        for (int x = 0; x < raw.width; x++) {
            int64_t dx16 = 0, dy16 = 0;
            remap_offset(grid, x, y, dx16, dy16);

            int64_t sx = std::clamp<int64_t>(16 * int64_t(x) + dx16, 0, 16 * (w - 1));
            int64_t sy = std::clamp<int64_t>(16 * int64_t(y) + dy16, 0, 16 * (h - 1));
            int64_t ix = sx >> 4, ax = sx & 15;
            int64_t iy = sy >> 4, ay = sy & 15;
            int64_t ix1 = std::min(ix + 1, w - 1);
            int64_t iy1 = std::min(iy + 1, h - 1);

            int64_t top = int64_t(raw.at(int(ix), int(iy))) * (16 - ax) + int64_t(raw.at(int(ix1), int(iy))) * ax;
            int64_t bottom = int64_t(raw.at(int(ix), int(iy1))) * (16 - ax) + int64_t(raw.at(int(ix1), int(iy1))) * ax;
            result.at(x, y) = int32_t((top * (16 - ay) + bottom * ay + 128) >> 8);
        }
    }
    return result;
}

ImageFloat rectify_float(const Image& raw, const RemapGrid& grid) {
    const int w = raw.width, h = raw.height;
    ImageFloat result(w, h);
    for (int y = 0; y < h; y++) {
        int gy = y >> 6;
        double fy = (y & 63) / 64.0;
        for (int x = 0; x < w; x++) {
            int gx = x >> 6;
            double fx = (x & 63) / 64.0;

            // Interpolate the offsets without rounding
            auto interpolate = [&](const int (&node)[GRID_ROWS][GRID_COLUMNS]) {
                double v0 = (1.0 - fy) * node[gy][gx] + fy * node[gy + 1][gx];
                double v1 = (1.0 - fy) * node[gy][gx + 1] + fy * node[gy + 1][gx + 1];
                return ((1.0 - fx) * v0 + fx * v1) / 16.0;
            };
            double sx = std::clamp(x + interpolate(grid.dx), 0.0, double(w - 1));
            double sy = std::clamp(y + interpolate(grid.dy), 0.0, double(h - 1));

            int ix = int(std::floor(sx)), iy = int(std::floor(sy));
            double ax = sx - ix, ay = sy - iy;
            int ix1 = std::min(ix + 1, w - 1), iy1 = std::min(iy + 1, h - 1);
            double top = raw.at(ix, iy) * (1.0 - ax) + raw.at(ix1, iy) * ax;
            double bottom = raw.at(ix, iy1) * (1.0 - ax) + raw.at(ix1, iy1) * ax;
            result.at(x, y) = top * (1.0 - ay) + bottom * ay;
        }
    }
    return result;
}

Image half_scale(const Image& rectified) {
    Image half(rectified.width / 2, rectified.height / 2);
    for (int y = 0; y < half.height; y++)
        for (int x = 0; x < half.width; x++)
            half.at(x, y) = (rectified.at(2 * x, 2 * y) + rectified.at(2 * x + 1, 2 * y) +
                             rectified.at(2 * x, 2 * y + 1) + rectified.at(2 * x + 1, 2 * y + 1) + 2) >> 2;
    return half;
}
