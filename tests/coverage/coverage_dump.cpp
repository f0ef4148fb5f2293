// Coverage writer for every simulation of a coverage build

#include <atomic>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <unistd.h>

#include "svdpi.h"
#include "verilated.h"
#include "verilated_cov.h"

#ifndef COVERAGE_TOP
#define COVERAGE_TOP "top"
#endif

extern "C" void coverage_dump_write()
{
    static std::atomic<int> count{0};
    VerilatedContext* context = Verilated::threadContextp();
    const char* folder = std::getenv("COVERAGE_DIR");
    if (!folder) {
        std::fprintf(stderr, "coverage: COVERAGE_DIR is not set, writing %s\n", context->coverageFilename().c_str());
        return;
    }

    // Name the file after the bench and the process, because a bench runs many times in one folder
    std::string name = std::string(folder) + "/" + COVERAGE_TOP + "_" + std::to_string(getpid()) + "_" +
                       std::to_string(count++) + ".dat";
    context->coveragep()->write(name);

    // Point the generated main at the same file, so that it leaves no copy in the working folder
    context->coverageFilename(name);
}
