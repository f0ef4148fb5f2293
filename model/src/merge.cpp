// Detection merge and records
#include "detector.h"

#include <algorithm>
#include <cstdlib>

bool detections_overlap(const Detection& first, const Detection& second) {
    int64_t centre_x = std::llabs((2 * int64_t(first.x) + first.width) - (2 * int64_t(second.x) + second.width));
    int64_t centre_y = std::llabs((2 * int64_t(first.y) + first.height) - (2 * int64_t(second.y) + second.height));
    return centre_x < std::min(first.width, second.width) && centre_y < std::min(first.height, second.height);
}

std::vector<Detection> merge_detections(std::vector<Detection> detections) {
    std::stable_sort(detections.begin(), detections.end(), [](const Detection& first, const Detection& second) {
        if (first.score != second.score)
            return first.score > second.score;
        if (first.scale != second.scale)
            return first.scale < second.scale;
        if (first.y != second.y)
            return first.y < second.y;
        return first.x < second.x;
    });

    std::vector<Detection> kept;
    for (const Detection& candidate : detections) {
        bool suppressed = false;
        for (const Detection& other : kept)
            if (detections_overlap(candidate, other))
                suppressed = true;
        if (!suppressed)
            kept.push_back(candidate);
    }
    return kept;
}

uint64_t detection_record(const Detection& detection) {
    return (uint64_t(detection.scale & 31) << 57) | (uint64_t(detection.x & 0xFFF) << 45) |
           (uint64_t(detection.y & 0xFFF) << 33) | (uint64_t(detection.score) & 0xFFFFFFFFull);
}

uint64_t end_of_frame_record(const EndOfFrame& end) {
    return (uint64_t(2) << 62) | (uint64_t(end.stereo_lost) << 61) | (uint64_t(end.empty) << 60) |
           (uint64_t(end.aborted) << 59) | (uint64_t(end.overflow) << 58) |
           (uint64_t(end.sequence & 0xFFF) << 46) | (uint64_t(end.detections_sent & 0x1FF) << 37) |
           (uint64_t(end.rois_placed & 0xFF) << 29) | (uint64_t(std::min(end.proposals_dropped, 255)) << 21) |
           uint64_t(end.windows_scored & 0x1FFFFF);
}
