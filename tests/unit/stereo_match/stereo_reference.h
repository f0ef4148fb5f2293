// Stereo matcher reference

#pragma once

#include <algorithm>
#include <cstdint>
#include <vector>

struct HalfImage {
    int width = 0;
    int height = 0;
    std::vector<int> pixels;

    int at(int x, int y) const
    {
        x = std::clamp(x, 0, width - 1);
        y = std::clamp(y, 0, height - 1);
        return pixels[y * width + x];
    }
};

struct Disparity {
    int value = 0;
    bool ok = false;
};

// Deliberate faults for showing that the testbench catches a wrong result
enum class Mutation { none, largest_on_tie, no_check_margin };

inline uint32_t census(const HalfImage& image, int x, int y)
{
    uint32_t code = 0;
    int bit = 0;
    int centre = image.at(x, y);
    for (int dy = -2; dy <= 2; ++dy)
        for (int dx = -2; dx <= 2; ++dx) {
            if (dx == 0 && dy == 0)
                continue;
            if (image.at(x + dx, y + dy) < centre)
                code |= 1u << bit;
            ++bit;
        }
    return code;
}

inline std::vector<Disparity> match(const HalfImage& left, const HalfImage& right, int levels,
                                    Mutation mutation = Mutation::none)
{
    int width = left.width;
    int height = left.height;
    std::vector<Disparity> result(static_cast<size_t>(width) * height);
    std::vector<uint32_t> left_code(width), right_code(width);
    std::vector<int> cost(static_cast<size_t>(width) * levels);
    std::vector<int> total(static_cast<size_t>(width) * levels);
    std::vector<int> left_winner(width), right_winner(width);

    auto better = [&](int candidate, int best) {
        return mutation == Mutation::largest_on_tie ? candidate <= best : candidate < best;
    };

    for (int y = 0; y < height; ++y) {
        for (int x = 0; x < width; ++x) {
            left_code[x] = census(left, x, y);
            right_code[x] = census(right, x, y);
        }

        // Hamming costs, 24 left of the image
        for (int x = 0; x < width; ++x)
            for (int d = 0; d < levels; ++d)
                cost[x * levels + d] = x - d >= 0 ? __builtin_popcount(left_code[x] ^ right_code[x - d]) : 24;

        // Five-wide aggregation with clamped columns
        for (int x = 0; x < width; ++x)
            for (int d = 0; d < levels; ++d) {
                int sum = 0;
                for (int k = -2; k <= 2; ++k)
                    sum += cost[std::clamp(x + k, 0, width - 1) * levels + d];
                total[x * levels + d] = sum;
            }

        // Left winner
        for (int x = 0; x < width; ++x) {
            int best = 0;
            for (int d = 1; d < levels; ++d)
                if (better(total[x * levels + d], total[x * levels + best]))
                    best = d;
            left_winner[x] = best;
        }

        // Right winner over the disparities that stay inside the image
        for (int xr = 0; xr < width; ++xr) {
            int best = 0;
            int last = std::min(levels - 1, width - 1 - xr);
            for (int d = 1; d <= last; ++d)
                if (better(total[(xr + d) * levels + d], total[(xr + best) * levels + best]))
                    best = d;
            right_winner[xr] = best;
        }

        // Left-right check
        int first = mutation == Mutation::no_check_margin ? 0 : levels - 1;
        for (int x = 0; x < width; ++x) {
            Disparity& out = result[y * width + x];
            out.value = left_winner[x];
            out.ok = x >= first && x - left_winner[x] >= 0 &&
                     std::abs(left_winner[x] - right_winner[x - left_winner[x]]) <= 1;
        }
    }
    return result;
}
