// Ground plane, proposals and ROI placement
#include "detector.h"

#include <algorithm>
#include <cmath>

int64_t road(const Plane& plane, int64_t bin) {
    return (plane.a * bin + plane.b) >> 16;
}

void Histograms::reset(int bin_count, int column_count, int level_count) {
    bins = bin_count;
    columns = column_count;
    levels = level_count;
    v.assign(size_t(bins) * levels, 0);
    u.assign(size_t(columns) * levels, 0);
}

void Histograms::clear() {
    std::fill(v.begin(), v.end(), 0);
    std::fill(u.begin(), u.end(), 0);
}

void Histograms::accumulate(const std::vector<int>& disparity, int half_width, int half_height,
                            const Plane& plane, int64_t u_margin) {
    for (int y = 0; y < half_height; y++) {
        int64_t limit = road(plane, y >> 1) + u_margin;
        for (int x = 0; x < half_width; x++) {
            int d = disparity[size_t(y) * half_width + x];
            if (d < 0)
                continue;
            // Count every fourth column so that a road bin stays below saturation
            if ((x & 3) == 0) {
                int& v_count = v_at(y >> 1, d);
                v_count = std::min(511, v_count + 1);
            }
            if (d >= limit) {
                int& u_count = u_at(x >> 2, d);
                u_count = std::min(511, u_count + 1);
            }
        }
    }
}

bool fit_plane(Histograms& histograms, const Settings& settings, Plane& result) {
    int64_t n = 0, sb = 0, sd = 0, sbb = 0, sbd = 0;
    const int last_bin = int(std::min<int64_t>(settings.fit_last_bin, histograms.bins - 1));
    for (int b = int(settings.fit_first_bin); b <= last_bin; b++) {
        int peak = -1, peak_d = 0;
        for (int d = 1; d < histograms.levels; d++) {
            if (histograms.v_at(b, d) > peak) {
                peak = histograms.v_at(b, d);
                peak_d = d;
            }
        }
        if (peak < settings.fit_min_count)
            continue;
        n++;
        sb += b;
        sd += peak_d;
        sbb += int64_t(b) * b;
        sbd += int64_t(b) * peak_d;
    }

    if (n < settings.fit_min_points || n == 0)
        return false;
    int64_t den = n * sbb - sb * sb;
    if (den <= 0)
        return false;
    int64_t a = ((n * sbd - sb * sd) * 65536) / den;
    if (a <= 0)
        return false;
    int64_t b = (sd * 65536 - a * sb) / n;

    const int64_t low = -(int64_t(1) << 31), high = (int64_t(1) << 31) - 1;
    result.a = std::clamp(a, low, high);
    result.b = std::clamp(b, low, high);
    return true;
}

std::vector<Proposal> propose_columns(Histograms& histograms, const Settings& settings) {
    const int columns = histograms.columns;
    std::vector<int> peak(columns + 2, 0), peak_d(columns + 2, 0);
    for (int c = 0; c < columns; c++) {
        int best = -1, best_d = 0;
        for (int d = int(settings.prop_min_disparity); d < histograms.levels; d++) {
            if (histograms.u_at(c, d) > best) {
                best = histograms.u_at(c, d);
                best_d = d;
            }
        }
        peak[c + 1] = best;
        peak_d[c + 1] = best_d;
    }

    std::vector<Proposal> proposals;
    for (int c = 0; c < columns; c++) {
        int here = peak[c + 1];
        if (here >= settings.prop_min_count && here > peak[c] && here >= peak[c + 2])
            proposals.push_back({c, peak_d[c + 1]});
    }

    // Order nearest first, then by column
    std::stable_sort(proposals.begin(), proposals.end(),
                     [](const Proposal& first, const Proposal& second) { return first.disparity > second.disparity; });
    return proposals;
}

int64_t pyramid_step(int scale) {
    return std::llround(4096.0 * std::pow(2.0, scale / 6.0));
}

int roi_rows(const Settings& settings, int scale) {
    int rows = int(settings.roi_height);
    return scale >= SHORT_ROI_SCALE ? std::min(rows, SHORT_ROI_HEIGHT) : rows;
}

void place_rois(const std::vector<Proposal>& proposals, const Plane& plane, const Settings& settings,
                std::vector<Roi>& rois, std::vector<DroppedProposal>& dropped) {
    const int64_t w = settings.width, h = settings.height;
    const int64_t rw = settings.roi_width;
    const int bins = int(h / 4);

    struct Footprint {
        int64_t x0, y0, x1, y1;
    };
    std::vector<Footprint> lanes[LANES];
    rois.clear();
    dropped.clear();

    for (size_t n = 0; n < proposals.size(); n++) {
        const Proposal& proposal = proposals[n];
        if (n >= size_t(PROPOSAL_CAP)) {
            dropped.push_back({DROP_OVER_CAP, proposal.column, proposal.disparity});
            continue;
        }

        int scale = settings.scale_of_d[proposal.disparity];
        if (scale == NO_SCALE) {
            dropped.push_back({DROP_NO_SCALE, proposal.column, proposal.disparity});
            continue;
        }

        // Size the ROI at its scale
        const int64_t rh = roi_rows(settings, scale);
        int64_t step = pyramid_step(scale);
        int64_t span_x = (((4 * rw + 1) * step) >> 12) + 1;
        int64_t span_y = (((4 * rh + 1) * step) >> 12) + 1;
        if (span_x > w - 1 || span_y > h - 1) {
            dropped.push_back({DROP_TOO_LARGE, proposal.column, proposal.disparity});
            continue;
        }

        // Find the foot row from the road
        int foot = bins - 1;
        for (int b = 0; b < bins; b++) {
            if (road(plane, b) >= proposal.disparity) {
                foot = b;
                break;
            }
        }
        int64_t x0 = std::clamp<int64_t>(8 * int64_t(proposal.column) + 4 - (span_x >> 1), 0, w - 1 - span_x);
        int64_t y0 = std::clamp<int64_t>(4 * int64_t(foot) + 2 - (((4 * (rh - 1) + 1) * step) >> 12), 0,
                                         h - 1 - span_y);
        Footprint footprint = {x0, y0, x0 + span_x, y0 + span_y};

        // Drop a copy of an ROI already placed
        bool duplicate = false;
        for (const Roi& placed : rois)
            if (placed.x0 == x0 && placed.y0 == y0 && placed.scale == scale)
                duplicate = true;
        if (duplicate) {
            dropped.push_back({DROP_DUPLICATE, proposal.column, proposal.disparity});
            continue;
        }

        // Take the first lane with room and no overlap
        int chosen = -1;
        for (int lane = 0; lane < LANES && chosen < 0; lane++) {
            if (lanes[lane].size() >= size_t(LANE_SLOTS))
                continue;
            bool clear = true;
            for (const Footprint& other : lanes[lane])
                if (footprint.x0 <= other.x1 && other.x0 <= footprint.x1 && footprint.y0 <= other.y1 &&
                    other.y0 <= footprint.y1)
                    clear = false;
            if (clear)
                chosen = lane;
        }
        if (chosen < 0) {
            dropped.push_back({DROP_NO_LANE, proposal.column, proposal.disparity});
            continue;
        }

        Roi roi;
        roi.lane = chosen;
        roi.slot = int(lanes[chosen].size());
        roi.x0 = int(x0);
        roi.y0 = int(y0);
        roi.scale = scale;
        roi.column = proposal.column;
        roi.disparity = proposal.disparity;
        lanes[chosen].push_back(footprint);
        rois.push_back(roi);
    }
}
