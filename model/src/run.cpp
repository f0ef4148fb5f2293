// Pair sequence and feature runs
#include "detector.h"

#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <filesystem>
#include <memory>

namespace {

struct OutputFile {
    std::FILE* handle = nullptr;
    std::string path;

    explicit OutputFile(const std::string& file) : path(file) {
        handle = std::fopen(file.c_str(), "w");
        if (!handle)
            throw ModelError("cannot write " + file);
    }
    ~OutputFile() {
        if (handle)
            std::fclose(handle);
    }
    void close() {
        bool failed = std::ferror(handle) != 0;
        failed |= std::fclose(handle) != 0;
        handle = nullptr;
        if (failed)
            throw ModelError("error writing " + path);
    }
};

std::string numbered(const std::string& directory, const char* stem, int index) {
    return directory + "/" + stem + "_" + std::to_string(index) + ".txt";
}

void write_disparity(const std::string& path, const std::vector<int>& disparity, int width, int height) {
    OutputFile file(path);
    for (int y = 0; y < height; y++) {
        for (int x = 0; x < width; x++)
            std::fprintf(file.handle, x ? " %d" : "%d", disparity[size_t(y) * width + x]);
        std::fputc('\n', file.handle);
    }
    file.close();
}

void write_plane(const std::string& path, const Plane& in_force, const Plane& next) {
    OutputFile file(path);
    std::fprintf(file.handle, "%" PRId64 " %" PRId64 "\n%" PRId64 " %" PRId64 "\n", in_force.a, in_force.b, next.a,
                 next.b);
    file.close();
}

void write_rois(const std::string& path, const std::vector<Roi>& rois, const std::vector<DroppedProposal>& dropped) {
    OutputFile file(path);
    for (const Roi& roi : rois)
        std::fprintf(file.handle, "%d %d %d %d %d %d %d\n", roi.lane, roi.slot, roi.x0, roi.y0, roi.scale, roi.column,
                     roi.disparity);
    for (const DroppedProposal& drop : dropped)
        std::fprintf(file.handle, "drop %d %d %d\n", drop.reason, drop.column, drop.disparity);
    file.close();
}

void write_windows(const std::string& path, const std::vector<WindowResult>& windows, bool floating) {
    OutputFile file(path);
    for (const WindowResult& window : windows) {
        if (floating)
            std::fprintf(file.handle, "%d %d %d %.6f %d\n", window.scale, window.x, window.y, window.score_float,
                         int(window.detect_float));
        else
            std::fprintf(file.handle, "%d %d %d %" PRId64 " %d\n", window.scale, window.x, window.y, window.score,
                         int(window.detect));
    }
    file.close();
}

void log(bool quiet, const char* format, ...) __attribute__((format(printf, 2, 3)));
void log(bool quiet, const char* format, ...) {
    if (quiet)
        return;
    va_list arguments;
    va_start(arguments, format);
    std::vprintf(format, arguments);
    va_end(arguments);
    std::fflush(stdout);
}

} // namespace

void run_pairs(const RunOptions& options) {
    Settings settings = read_settings(options.settings);
    std::vector<PairEntry> pairs = read_pairs(options.pairs);

    // Check that every input the run needs is given
    if (settings.remap_left.empty() || settings.remap_right.empty())
        throw ModelError(options.settings + ": remap_left and remap_right are required");
    if (settings.weights.empty())
        throw ModelError(options.settings + ": weights is required");
    if (!settings.have_clf_bias || !settings.have_clf_threshold)
        throw ModelError(options.settings + ": CLF_BIAS and CLF_THRESHOLD are required");

    const int w = int(settings.width), h = int(settings.height);
    const int w2 = w / 2, h2 = h / 2;
    RemapGrid grid_left = read_remap(settings.remap_left);
    RemapGrid grid_right = read_remap(settings.remap_right);
    check_grid_coverage(grid_left, w, h, settings.remap_left);
    check_grid_coverage(grid_right, w, h, settings.remap_right);
    std::vector<int> weights = read_weights(settings.weights, settings.weight_bits);

    // Load the floating-point classifier
    std::vector<double> weights_float;
    double bias_float = 0.0;
    if (options.with_float) {
        std::string path = settings.weights_float.empty() ? "data/classifier/weights_float.txt" : settings.weights_float;
        bool file_bias = false;
        weights_float = read_weights_float(path, file_bias, bias_float);
        if (settings.have_clf_bias_float)
            bias_float = settings.clf_bias_float;
        else if (!file_bias)
            throw ModelError("no floating-point bias: give clf_bias_float or a 3361st value in " + path);
        if (!settings.have_clf_threshold_float)
            throw ModelError(options.settings + ": clf_threshold_float is required with --float");
    }

    std::filesystem::create_directories(options.out);
    OutputFile records(options.out + "/records.hex");

    const Plane default_plane = {settings.default_plane_a, settings.default_plane_b};
    Plane plane = default_plane;
    std::vector<Roi> rois;
    Histograms histograms;
    histograms.reset(h / 4, w / 8, settings.disparity_levels);

    for (size_t index = 0; index < pairs.size(); index++) {
        const PairEntry& entry = pairs[index];
        const int n = int(index);
        EndOfFrame end;
        end.sequence = n & 0xFFF;
        end.stereo_lost = entry.stereo_lost;
        end.empty = entry.empty;
        end.aborted = entry.aborted;

        const Plane in_force = plane;
        std::vector<Roi> current = std::move(rois);
        rois.clear();
        std::vector<DroppedProposal> dropped;
        std::vector<WindowResult> windows;

        // Give an empty pair only its end-of-frame record
        if (entry.empty) {
            write_disparity(numbered(options.out, "disparity", n), {}, 0, 0);
            write_plane(numbered(options.out, "plane", n), in_force, default_plane);
            write_rois(numbered(options.out, "rois", n), rois, dropped);
            write_windows(numbered(options.out, "windows", n), windows, false);
            if (options.with_float)
                write_windows(numbered(options.out, "windows_float", n), windows, true);
            plane = default_plane;
            std::fprintf(records.handle, "%016" PRIx64 "\n", end_of_frame_record(end));
            log(options.quiet, "pair %d: empty\n", n);
            continue;
        }

        // Rectify and match
        Image left = read_pgm(entry.left);
        Image right = read_pgm(entry.right);
        if (left.width != w || left.height != h || right.width != w || right.height != h)
            throw ModelError(entry.left + ", " + entry.right + ": images must be " + std::to_string(w) + "x" +
                             std::to_string(h) + " as WIDTH and HEIGHT say");
        Image rectified_left = rectify(left, grid_left);
        Image rectified_right = rectify(right, grid_right);
        std::vector<int> disparity =
            stereo_match(half_scale(rectified_left), half_scale(rectified_right), settings.disparity_levels);
        write_disparity(numbered(options.out, "disparity", n), disparity, w2, h2);

        // Clear the histograms of an aborted pair without a fit
        if (entry.aborted) {
            histograms.clear();
            write_plane(numbered(options.out, "plane", n), in_force, default_plane);
            write_rois(numbered(options.out, "rois", n), rois, dropped);
            write_windows(numbered(options.out, "windows", n), windows, false);
            if (options.with_float)
                write_windows(numbered(options.out, "windows_float", n), windows, true);
            plane = default_plane;
            std::fprintf(records.handle, "%016" PRIx64 "\n", end_of_frame_record(end));
            log(options.quiet, "pair %d: aborted\n", n);
            continue;
        }

        // Score the windows of the ROIs placed by the previous pair
        histograms.accumulate(disparity, w2, h2, in_force, settings.u_margin);
        windows = score_rois(rectified_left, current, settings, weights);
        sort_windows(windows);

        // Fit the road and place the ROIs of the next pair
        Plane fitted;
        bool fit_ok = fit_plane(histograms, settings, fitted);
        Plane next = fit_ok ? fitted : in_force;
        std::vector<Proposal> proposals = propose_columns(histograms, settings);
        histograms.clear();
        place_rois(proposals, next, settings, rois, dropped);
        write_plane(numbered(options.out, "plane", n), in_force, next);
        write_rois(numbered(options.out, "rois", n), rois, dropped);
        write_windows(numbered(options.out, "windows", n), windows, false);

        if (options.with_float) {
            ImageFloat rectified_float = rectify_float(left, grid_left);
            score_rois_float(rectified_float, current, settings, weights_float, bias_float,
                             settings.clf_threshold_float, windows);
            write_windows(numbered(options.out, "windows_float", n), windows, true);
        }

        // Merge the detections and write the records
        std::vector<Detection> detections;
        for (const WindowResult& window : windows) {
            if (!window.detect)
                continue;
            if (detections.size() == size_t(DETECTION_CAP)) {
                end.overflow = true;
                break;
            }
            detections.push_back({window.scale, window.x, window.y, window.width, window.height, window.score});
        }
        std::vector<Detection> kept = merge_detections(detections);
        for (const Detection& detection : kept)
            std::fprintf(records.handle, "%016" PRIx64 "\n", detection_record(detection));
        end.detections_sent = int(kept.size());
        end.rois_placed = int(rois.size());
        end.proposals_dropped = int(dropped.size());
        end.windows_scored = int(windows.size());
        std::fprintf(records.handle, "%016" PRIx64 "\n", end_of_frame_record(end));

        int agree = 0;
        for (const WindowResult& window : windows)
            agree += window.detect == window.detect_float;
        log(options.quiet,
            "pair %d: %zu ROIs scored, %zu windows, %zu detections kept, fit %s, plane %" PRId64 " %" PRId64
            ", %zu proposals, %zu ROIs placed, %zu dropped%s\n",
            n, current.size(), windows.size(), kept.size(), fit_ok ? "ok" : "failed", next.a, next.b,
            proposals.size(), rois.size(), dropped.size(),
            options.with_float ? (", float agrees on " + std::to_string(agree) + "/" + std::to_string(windows.size()))
                                     .c_str()
                               : "");
        plane = next;
    }
    records.close();
}

void run_features(const std::string& crops_path, const std::string& out, bool fixed, bool quiet) {
    std::vector<CropEntry> crops = read_crops(crops_path);
    OutputFile file(out);
    std::string loaded;
    Image image;
    ImageFloat image_float;

    for (size_t n = 0; n < crops.size(); n++) {
        const CropEntry& crop = crops[n];

        // Reload only when the image changes
        if (crop.image != loaded) {
            image = read_pgm(crop.image);
            if (!fixed) {
                image_float = ImageFloat(image.width, image.height);
                for (size_t i = 0; i < image.data.size(); i++)
                    image_float.data[i] = image.data[i];
            }
            loaded = crop.image;
        }

        try {
            if (fixed) {
                CellGrid cells = roi_cells(image, crop.x0, crop.y0, crop.scale, WINDOW_CELLS_X, WINDOW_CELLS_Y);
                std::vector<int> features = window_features(cells, 0, 0);
                for (int k = 0; k < WINDOW_FEATURES; k++)
                    std::fprintf(file.handle, k ? " %d" : "%d", features[k]);
            } else {
                CellGridFloat cells =
                    roi_cells_float(image_float, crop.x0, crop.y0, crop.scale, WINDOW_CELLS_X, WINDOW_CELLS_Y);
                std::vector<double> features = window_features_float(cells, 0, 0);
                for (int k = 0; k < WINDOW_FEATURES; k++)
                    std::fprintf(file.handle, k ? " %.6g" : "%.6g", features[k]);
            }
        } catch (const ModelError& error) {
            throw ModelError(crops_path + ":" + std::to_string(crop.line) + ": " + error.what());
        }
        std::fputc('\n', file.handle);
        if ((n + 1) % 1000 == 0)
            log(quiet, "%zu crops done\n", n + 1);
    }
    file.close();
    log(quiet, "%zu crops written to %s\n", crops.size(), out.c_str());
}
