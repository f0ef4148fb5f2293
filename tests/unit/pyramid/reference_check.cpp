// Testbench reference against the bit-exact model

#include <cstdio>
#include <cstring>
#include <random>

#include "detector.h"
#include "pyramid_reference.h"

int main(int argc, char** argv)
{
    // A deliberately wrong rounding must be seen to differ
    const reference::ReferenceFault fault = (argc > 1 && std::strcmp(argv[1], "--wrong-rounding") == 0)
                                                ? reference::ReferenceFault::rounding
                                                : reference::ReferenceFault::none;
    std::mt19937 random(5);
    const int width = 400;
    const int height = 700;
    long compared = 0;
    long differing = 0;

    for (int trial = 0; trial < 60; trial++) {
        // Random, flat and saturated images
        Image image;
        image.width = width;
        image.height = height;
        image.data.resize(size_t(width) * height);
        std::vector<int> flat(image.data.size());
        for (size_t index = 0; index < flat.size(); index++) {
            int value = int(random() % 4096);
            if (trial % 3 == 1)
                value = (value & 1) ? 4095 : 0;
            if (trial % 3 == 2)
                value = 2000 + int(index % 7);
            flat[index] = value;
            image.data[index] = value;
        }

        int cells_x = 8 + int(random() % 8);
        int cells_y = 16 + int(random() % 3);
        int scale = int(random() % 12);
        reference::RoiEntry roi;
        roi.scale = scale;
        int span_x = int(reference::roi_span(cells_x, scale));
        int span_y = int(reference::roi_span(cells_y, scale));
        roi.x0 = int(random() % (width - 1 - span_x + 1));
        roi.y0 = int(random() % (height - 1 - span_y + 1));

        std::vector<int> ours = reference::reference_cells(flat, width, roi, cells_x, cells_y, fault);
        CellGrid model = roi_cells(image, roi.x0, roi.y0, roi.scale, cells_x, cells_y);
        for (size_t index = 0; index < ours.size(); index++) {
            compared++;
            if (ours[index] != model.bins[index])
                differing++;
        }
    }

    std::printf("reference check: %ld values compared, %ld differ\n", compared, differing);
    if (differing != 0 || compared == 0) {
        std::printf("FAIL\n");
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
