// Census stereo matcher
#include "detector.h"

#include <algorithm>
#include <cstdlib>

uint32_t census_code(const Image& half, int x, int y) {
    auto sample = [&](int sx, int sy) {
        return half.at(std::clamp(sx, 0, half.width - 1), std::clamp(sy, 0, half.height - 1));
    };
    int32_t centre = sample(x, y);
    uint32_t code = 0;
    int bit = 0;
    for (int dy = -2; dy <= 2; dy++) {
        for (int dx = -2; dx <= 2; dx++) {
            if (dx == 0 && dy == 0)
                continue;
            if (sample(x + dx, y + dy) < centre)
                code |= uint32_t(1) << bit;
            bit++;
        }
    }
    return code;
}

std::vector<int> stereo_match(const Image& left, const Image& right, int levels) {
    const int w = left.width, h = left.height;
    std::vector<int> disparity(size_t(w) * h, -1);
    std::vector<uint32_t> code_left(w), code_right(w);
    std::vector<uint8_t> cost(size_t(w) * levels);
    std::vector<uint16_t> aggregate(size_t(w) * levels);
    std::vector<int> winner_left(w), winner_right(w);

    for (int y = 0; y < h; y++) {
        for (int x = 0; x < w; x++) {
            code_left[x] = census_code(left, x, y);
            code_right[x] = census_code(right, x, y);
        }

        // Compute matching costs
        for (int x = 0; x < w; x++)
            for (int d = 0; d < levels; d++)
                cost[size_t(x) * levels + d] =
                    x - d >= 0 ? uint8_t(__builtin_popcount(code_left[x] ^ code_right[x - d])) : 24;

        // Aggregate over five columns with clamped edges
        for (int x = 0; x < w; x++) {
            for (int d = 0; d < levels; d++) {
                int sum = 0;
                for (int k = -2; k <= 2; k++)
                    sum += cost[size_t(std::clamp(x + k, 0, w - 1)) * levels + d];
                aggregate[size_t(x) * levels + d] = uint16_t(sum);
            }
        }

        // Pick left and right winners
        for (int x = 0; x < w; x++) {
            const uint16_t* row = &aggregate[size_t(x) * levels];
            winner_left[x] = int(std::min_element(row, row + levels) - row);
        }
        for (int xr = 0; xr < w; xr++) {
            int last = std::min(levels - 1, w - 1 - xr);
            int best = 0;
            for (int d = 1; d <= last; d++)
                if (aggregate[size_t(xr + d) * levels + d] < aggregate[size_t(xr + best) * levels + best])
                    best = d;
            winner_right[xr] = best;
        }

        // Apply the left-right check
        for (int x = levels - 1; x < w; x++) {
            int d = winner_left[x];
            if (std::abs(d - winner_right[x - d]) <= 1)
                disparity[size_t(y) * w + x] = d;
        }
    }
    return disparity;
}
