// Ground plane reference
#pragma once

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <vector>

namespace reference {

struct Settings {
    int width = 1920;
    int height = 1080;
    int levels = 64;
    int u_margin = 2;
    int fit_first_bin = 135;
    int fit_last_bin = 259;
    int fit_min_count = 20;
    int fit_min_points = 8;
    int64_t default_a = 32768;
    int64_t default_b = -4423680;
    int prop_min_disparity = 4;
    int prop_min_count = 24;
    int roi_width = 10;
    int roi_height = 18;
    std::vector<int> scale_of_d;
};

struct Plane {
    int64_t a = 0;
    int64_t b = 0;
    bool operator==(const Plane& other) const { return a == other.a && b == other.b; }
};

// One line of the proposal trace, in proposal order
struct Decision {
    int column = 0;
    int disparity = 0;
    int scale = 0;
    int lane = 0;
    int slot = 0;
    int x0 = 0;
    int y0 = 0;
    int reason = 0;
};

struct Result {
    bool fit_ok = false;
    Plane next;
    int proposals = 0;
    std::vector<Decision> decisions;
    int placed = 0;
    int dropped = 0;
    int by_reason[6] = {0, 0, 0, 0, 0, 0};
};

inline std::vector<int> default_scales(int levels)
{
    std::vector<int> table(levels);
    for (int d = 0; d < levels; ++d)
        table[d] = d < 4 ? 31 : d >= 64 ? 24 : std::min(23, static_cast<int>(std::lround(6.0 * std::log2(d / 4.0))));
    return table;
}

inline int64_t floor_shift16(int64_t value)
{
    return value >= 0 ? value / 65536 : -((-value + 65535) / 65536);
}

inline int64_t road(const Plane& plane, int64_t bin)
{
    return floor_shift16(plane.a * bin + plane.b);
}

inline int64_t step_of(int scale)
{
    return std::llround(4096.0 * std::pow(2.0, scale / 6.0));
}

inline int64_t clamp64(int64_t value, int64_t low, int64_t high)
{
    return std::min(std::max(value, low), high);
}

// C division, truncating toward zero
inline int64_t divide_c(int64_t numerator, int64_t denominator)
{
    int64_t magnitude = (numerator < 0 ? -numerator : numerator) / denominator;
    return numerator < 0 ? -magnitude : magnitude;
}

// Process one disparity map (-1 marks an invalid pixel) with a plane in force
inline Result process(const std::vector<int>& map, const Settings& settings, const Plane& in_force)
{
    const int half_width = settings.width / 2;
    const int half_height = settings.height / 2;
    const int bin_total = settings.height / 4;
    const int column_total = settings.width / 8;
    const int levels = settings.levels;
    Result result;

    // Build both histograms
    std::vector<int> v(static_cast<size_t>(bin_total) * levels, 0);
    std::vector<int> u(static_cast<size_t>(column_total) * levels, 0);
    for (int y = 0; y < half_height; ++y) {
        for (int x = 0; x < half_width; ++x) {
            const int d = map[static_cast<size_t>(y) * half_width + x];
            if (d < 0)
                continue;
            if (x % 4 == 0) {
                int& count = v[static_cast<size_t>(y / 2) * levels + d];
                if (count < 511)
                    ++count;
            }
            if (d >= road(in_force, y / 2) + settings.u_margin) {
                int& count = u[static_cast<size_t>(x / 4) * levels + d];
                if (count < 511)
                    ++count;
            }
        }
    }

    // Fit the road line
    int64_t n = 0, sum_b = 0, sum_d = 0, sum_bb = 0, sum_bd = 0;
    const int last_bin = std::min(settings.fit_last_bin, bin_total - 1);
    for (int b = settings.fit_first_bin; b <= last_bin; ++b) {
        int best = 0, best_d = 1;
        for (int d = levels - 1; d >= 1; --d) {
            const int count = v[static_cast<size_t>(b) * levels + d];
            if (count >= best) {
                best = count;
                best_d = d;
            }
        }
        if (best < settings.fit_min_count)
            continue;
        ++n;
        sum_b += b;
        sum_d += best_d;
        sum_bb += static_cast<int64_t>(b) * b;
        sum_bd += static_cast<int64_t>(b) * best_d;
    }
    result.next = in_force;
    if (n >= settings.fit_min_points && n > 0) {
        const int64_t den = n * sum_bb - sum_b * sum_b;
        if (den > 0) {
            const int64_t a = divide_c((n * sum_bd - sum_b * sum_d) * 65536, den);
            if (a > 0) {
                const int64_t b = divide_c(sum_d * 65536 - a * sum_b, n);
                const int64_t low = INT32_MIN, high = INT32_MAX;
                result.next = {clamp64(a, low, high), clamp64(b, low, high)};
                result.fit_ok = true;
            }
        }
    }

    // Column peaks and local maxima
    std::vector<int> peak(column_total + 2, 0), peak_d(column_total + 2, 0);
    for (int c = 0; c < column_total; ++c) {
        int best = -1, best_d = 0;
        for (int d = settings.prop_min_disparity; d < levels; ++d) {
            const int count = u[static_cast<size_t>(c) * levels + d];
            if (count > best) {
                best = count;
                best_d = d;
            }
        }
        peak[c + 1] = best;
        peak_d[c + 1] = best_d;
    }
    struct Proposal {
        int column;
        int disparity;
    };
    std::vector<Proposal> proposals;
    for (int c = 0; c < column_total; ++c) {
        const int here = peak[c + 1];
        if (here >= settings.prop_min_count && here > peak[c] && here >= peak[c + 2])
            proposals.push_back({c, peak_d[c + 1]});
    }
    std::sort(proposals.begin(), proposals.end(), [](const Proposal& left, const Proposal& right) {
        return left.disparity != right.disparity ? left.disparity > right.disparity : left.column < right.column;
    });
    result.proposals = static_cast<int>(proposals.size());

    // Place the ROIs
    struct Box {
        int64_t x0, y0, x1, y1;
        int scale;
    };
    std::vector<Box> lanes[4];
    const Plane& plane = result.next;
    const int64_t w = settings.width, h = settings.height;
    for (size_t index = 0; index < proposals.size(); ++index) {
        Decision decision;
        decision.column = proposals[index].column;
        decision.disparity = proposals[index].disparity;
        const int d = decision.disparity;
        decision.scale = settings.scale_of_d[d];

        auto drop = [&](int reason) {
            decision.reason = reason;
            decision.lane = 0;
            decision.slot = 0;
            ++result.dropped;
            ++result.by_reason[reason];
            result.decisions.push_back(decision);
        };

        if (index >= 128) {
            drop(4);
            continue;
        }
        if (decision.scale == 31) {
            drop(1);
            continue;
        }
        const int64_t st = step_of(decision.scale);
        const int rh = decision.scale >= 24 ? std::min(settings.roi_height, 16) : settings.roi_height;
        const int64_t span_x = (((4 * settings.roi_width + 1) * st) >> 12) + 1;
        const int64_t span_y = (((4 * rh + 1) * st) >> 12) + 1;
        if (span_x > w - 1 || span_y > h - 1) {
            drop(2);
            continue;
        }
        int64_t foot = bin_total - 1;
        for (int b = 0; b < bin_total; ++b)
            if (road(plane, b) >= d) {
                foot = b;
                break;
            }
        const int64_t x0 = clamp64(8 * decision.column + 4 - (span_x >> 1), 0, w - 1 - span_x);
        const int64_t y0 = clamp64(4 * foot + 2 - (((4 * (rh - 1) + 1) * st) >> 12), 0,
                                   h - 1 - span_y);
        const Box box = {x0, y0, x0 + span_x, y0 + span_y, decision.scale};
        decision.x0 = static_cast<int>(x0);
        decision.y0 = static_cast<int>(y0);

        bool duplicate = false;
        for (const auto& lane : lanes)
            for (const Box& other : lane)
                if (other.x0 == x0 && other.y0 == y0 && other.scale == decision.scale)
                    duplicate = true;
        if (duplicate) {
            drop(5);
            continue;
        }
        int chosen = -1;
        for (int lane = 0; lane < 4 && chosen < 0; ++lane) {
            if (lanes[lane].size() >= 32)
                continue;
            const bool overlap = std::any_of(lanes[lane].begin(), lanes[lane].end(), [&](const Box& other) {
                return box.x0 <= other.x1 && other.x0 <= box.x1 && box.y0 <= other.y1 && other.y0 <= box.y1;
            });
            if (!overlap)
                chosen = lane;
        }
        if (chosen < 0) {
            drop(3);
            continue;
        }
        decision.lane = chosen;
        decision.slot = static_cast<int>(lanes[chosen].size());
        decision.reason = 0;
        lanes[chosen].push_back(box);
        ++result.placed;
        result.decisions.push_back(decision);
    }
    return result;
}

}  // namespace reference
