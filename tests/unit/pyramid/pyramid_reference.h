// Pyramid reference cells
#pragma once

#include <algorithm>
#include <cstdint>
#include <vector>

namespace reference {

struct RoiEntry {
    int x0 = 0;
    int y0 = 0;
    int scale = 0;
};

// Deliberate faults for the self-check of the testbench
enum class ReferenceFault { none, rounding, magnitude };

inline int64_t pyramid_step(int scale)
{
    static const int64_t steps[31] = {4096,  4598,  5161,  5793,  6502,  7298,   8192,   9195,
                                      10321, 11585, 13004, 14596, 16384, 18390,  20643,  23170,
                                      26008, 29193, 32768, 36781, 41285, 46341,  52016,  58386,
                                      65536, 73562, 82570, 92682, 104032, 116772, 131072};
    return steps[scale];
}

inline int64_t roi_span(int cells, int scale)
{
    return (((4 * int64_t(cells) + 1) * pyramid_step(scale)) >> 12) + 1;
}

// 8-iteration vectoring CORDIC as the specification gives it
inline void gradient_cordic(int64_t gx, int64_t gy, int& magnitude, int& bin, ReferenceFault fault)
{
    static const int64_t arctangent[8] = {512, 302, 160, 81, 41, 20, 10, 5};
    int64_t x = gx < 0 ? -4 * gx : 4 * gx;
    int64_t y = gx < 0 ? -4 * gy : 4 * gy;
    int64_t z = 0;
    for (int i = 0; i < 8; i++) {
        int64_t next_x, next_y;
        if (y >= 0) {
            next_x = x + (y >> i);
            next_y = y - (x >> i);
            z += arctangent[i];
        } else {
            next_x = x - (y >> i);
            next_y = y + (x >> i);
            z -= arctangent[i];
        }
        x = next_x;
        y = next_y;
    }
    magnitude = int(fault == ReferenceFault::magnitude ? (x + 8) >> 4 : x >> 4);
    bin = int((z & 2047) >> 8);
}

// Cell histograms h[j][i][bin] of one ROI, as a flat vector
inline std::vector<int> reference_cells(const std::vector<int>& image, int width, const RoiEntry& roi,
                                        int cells_x, int cells_y, ReferenceFault fault)
{
    const int64_t step = pyramid_step(roi.scale);
    const int columns = 4 * cells_x + 2;
    const int rows = 4 * cells_y + 2;
    const int64_t rounding = fault == ReferenceFault::rounding ? 2047 : 2048;
    auto pixel = [&](int64_t x, int64_t y) { return int64_t(image[size_t(y) * width + size_t(x)]); };

    std::vector<int64_t> scaled(size_t(columns) * rows);
    for (int v = 0; v < rows; v++) {
        int64_t ys = v * step;
        int64_t iy = roi.y0 + (ys >> 12);
        int64_t fy = (ys >> 8) & 15;
        for (int u = 0; u < columns; u++) {
            int64_t xs = u * step;
            int64_t ix = roi.x0 + (xs >> 12);
            int64_t fx = (xs >> 8) & 15;
            int64_t top = pixel(ix, iy) * (16 - fx) + pixel(ix + 1, iy) * fx;
            int64_t bottom = pixel(ix, iy + 1) * (16 - fx) + pixel(ix + 1, iy + 1) * fx;
            scaled[size_t(v) * columns + u] = std::min<int64_t>(255, (top * (16 - fy) + bottom * fy + rounding) >> 12);
        }
    }

    std::vector<int> cells(size_t(cells_x) * cells_y * 8, 0);
    auto p = [&](int u, int v) { return scaled[size_t(v) * columns + u]; };
    for (int v = 0; v < 4 * cells_y; v++)
        for (int u = 0; u < 4 * cells_x; u++) {
            int magnitude = 0;
            int bin = 0;
            gradient_cordic(p(u + 2, v + 1) - p(u, v + 1), p(u + 1, v + 2) - p(u + 1, v), magnitude, bin, fault);
            cells[(size_t(v >> 2) * cells_x + size_t(u >> 2)) * 8 + bin] += magnitude;
        }
    return cells;
}

} // namespace reference
