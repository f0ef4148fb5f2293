// Detector model command line
#include "detector.h"

#include <cstdio>
#include <cstring>
#include <string>

namespace {

void usage() {
    std::fprintf(stderr,
                 "usage: detector_model --settings SETTINGS --pairs PAIRS --out DIR [--float] [--quiet]\n"
                 "       detector_model --features CROPS OUT [--fixed] [--quiet]\n");
}

} // namespace

int main(int argc, char** argv) {
    RunOptions options;
    std::string crops, features_out;
    bool features = false, fixed = false;

    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "detector_model: %s needs a value\n", argument.c_str());
                usage();
                std::exit(2);
            }
            return argv[++i];
        };
        if (argument == "--settings") {
            options.settings = value();
        } else if (argument == "--pairs") {
            options.pairs = value();
        } else if (argument == "--out") {
            options.out = value();
        } else if (argument == "--float") {
            options.with_float = true;
        } else if (argument == "--quiet") {
            options.quiet = true;
        } else if (argument == "--features") {
            features = true;
            crops = value();
            features_out = value();
        } else if (argument == "--fixed") {
            fixed = true;
        } else if (argument == "--help" || argument == "-h") {
            usage();
            return 0;
        } else {
            std::fprintf(stderr, "detector_model: unknown argument %s\n", argument.c_str());
            usage();
            return 2;
        }
    }

    // Reject mixed or incomplete modes
    bool pair_mode = !options.settings.empty() || !options.pairs.empty() || !options.out.empty();
    if (features == pair_mode || (pair_mode && (options.settings.empty() || options.pairs.empty() ||
                                                options.out.empty())) ||
        (fixed && !features) || (options.with_float && features)) {
        usage();
        return 2;
    }

    try {
        if (features)
            run_features(crops, features_out, fixed, options.quiet);
        else
            run_pairs(options);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "detector_model: %s\n", error.what());
        return 1;
    }
    return 0;
}
