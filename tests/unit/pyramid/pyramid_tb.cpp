// Pyramid unit testbench

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vpyramid.h"
#include "verilated.h"

#include "pyramid_reference.h"

using namespace reference;

struct Options {
    int width = 640;
    int height = 160;
    int line_period = 1020;
    int blank_lines = 8;
    int pairs = 3;
    unsigned seed = 1;
    int roi_width = 10;
    int roi_height = 18;
    int max_scale = 6;
    int row_y0 = 20;
    std::string layout = "mixed";
    std::string fetch = "eager";
    std::string image = "random";
    ReferenceFault fault = ReferenceFault::none;
    int abort_pair = -1;
    int skip_commit = -1;
    bool hold_writes = false;
    bool expect_overrun = false;
};

static void usage()
{
    std::fprintf(stderr,
                 "usage: pyramid_tb [--width W] [--height H] [--line-period N] [--blank-lines N] [--pairs N]\n"
                 "       [--seed N] [--roi-width N] [--roi-height N] [--max-scale K] [--row-y0 Y]\n"
                 "       [--layout mixed|corners|row|dense] [--fetch eager|limit|burst|flood|edge|conflict]\n"
                 "       [--image random|ramp|edges] [--fault none|rounding|magnitude] [--abort-pair N]\n"
                 "       [--skip-commit N] [--hold-writes] [--expect-overrun]\n");
    std::exit(2);
}

static Options parse(int argc, char** argv)
{
    Options options;
    for (int index = 1; index < argc; ++index) {
        std::string name = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc)
                usage();
            return argv[++index];
        };
        if (name == "--width")
            options.width = std::stoi(value());
        else if (name == "--height")
            options.height = std::stoi(value());
        else if (name == "--line-period")
            options.line_period = std::stoi(value());
        else if (name == "--blank-lines")
            options.blank_lines = std::stoi(value());
        else if (name == "--pairs")
            options.pairs = std::stoi(value());
        else if (name == "--seed")
            options.seed = unsigned(std::stoul(value()));
        else if (name == "--roi-width")
            options.roi_width = std::stoi(value());
        else if (name == "--roi-height")
            options.roi_height = std::stoi(value());
        else if (name == "--max-scale")
            options.max_scale = std::stoi(value());
        else if (name == "--row-y0")
            options.row_y0 = std::stoi(value());
        else if (name == "--layout")
            options.layout = value();
        else if (name == "--fetch")
            options.fetch = value();
        else if (name == "--image")
            options.image = value();
        else if (name == "--fault") {
            std::string fault = value();
            if (fault == "rounding")
                options.fault = ReferenceFault::rounding;
            else if (fault == "magnitude")
                options.fault = ReferenceFault::magnitude;
            else if (fault != "none")
                usage();
        } else if (name == "--abort-pair")
            options.abort_pair = std::stoi(value());
        else if (name == "--skip-commit")
            options.skip_commit = std::stoi(value());
        else if (name == "--hold-writes")
            options.hold_writes = true;
        else if (name == "--expect-overrun")
            options.expect_overrun = true;
        else
            usage();
    }
    return options;
}

// One ROI of a lane with its expected cells
struct PlacedRoi {
    RoiEntry roi;
    int rh = 0;
    int span_x = 0;
    int span_y = 0;
    std::vector<int> cells;
};

struct PairPlan {
    std::vector<int> image;
    std::vector<PlacedRoi> lanes[4];
    bool committed = true;
    bool aborted = false;
};

static bool footprints_meet(const PlacedRoi& a, const PlacedRoi& b)
{
    return a.roi.x0 <= b.roi.x0 + b.span_x && b.roi.x0 <= a.roi.x0 + a.span_x && a.roi.y0 <= b.roi.y0 + b.span_y &&
           b.roi.y0 <= a.roi.y0 + a.span_y;
}

class Planner {
public:
    Planner(const Options& options, std::mt19937& random) : options_(options), random_(random) {}

    PlacedRoi make(int x0, int y0, int scale) const
    {
        PlacedRoi placed;
        placed.roi.x0 = x0;
        placed.roi.y0 = y0;
        placed.roi.scale = scale;
        placed.rh = scale >= 24 ? std::min(options_.roi_height, 16) : options_.roi_height;
        placed.span_x = int(roi_span(options_.roi_width, scale));
        placed.span_y = int(roi_span(placed.rh, scale));
        return placed;
    }

    bool fits(const PlacedRoi& placed) const
    {
        return placed.roi.x0 >= 0 && placed.roi.y0 >= 0 && placed.roi.x0 + placed.span_x <= options_.width - 1 &&
               placed.roi.y0 + placed.span_y <= options_.height - 1;
    }

    // First lane with room and no overlap, as the packing rule places ROIs
    bool place(PairPlan& plan, const PlacedRoi& placed) const
    {
        if (!fits(placed))
            return false;
        for (int lane = 0; lane < 4; lane++) {
            if (plan.lanes[lane].size() >= 32)
                continue;
            bool clash = false;
            for (const PlacedRoi& other : plan.lanes[lane])
                clash = clash || footprints_meet(other, placed);
            if (!clash) {
                plan.lanes[lane].push_back(placed);
                return true;
            }
        }
        return false;
    }

    int largest_scale() const
    {
        int scale = 0;
        while (scale < options_.max_scale && fits(make(0, 0, scale + 1)))
            scale++;
        return scale;
    }

    void layout(PairPlan& plan) const
    {
        const int top_scale = largest_scale();
        if (options_.layout == "row") {
            // Scale-0 ROIs 14 pixels apart on one row, spread over the lanes
            const int span = int(roi_span(options_.roi_width, 0));
            int index = 0;
            for (int x0 = 0; x0 + span <= options_.width - 1 && index < 128; x0 += 14, index++) {
                PlacedRoi placed = make(x0, options_.row_y0, 0);
                if (fits(placed) && plan.lanes[index % 4].size() < 32)
                    plan.lanes[index % 4].push_back(placed);
            }
        } else if (options_.layout == "dense") {
            // Every lane full of scale-0 ROIs whose footprints nearly touch
            for (int lane = 0; lane < 4; lane++) {
                int x0 = lane * 3;
                while (plan.lanes[lane].size() < 32) {
                    PlacedRoi placed = make(x0, options_.row_y0 + lane, 0);
                    if (!fits(placed))
                        break;
                    plan.lanes[lane].push_back(placed);
                    x0 += placed.span_x + 1;
                }
            }
        } else {
            // Corners and borders at the smallest and largest scale
            for (int scale : {0, top_scale}) {
                PlacedRoi probe = make(0, 0, scale);
                int right = options_.width - 1 - probe.span_x;
                int bottom = options_.height - 1 - probe.span_y;
                place(plan, make(0, 0, scale));
                place(plan, make(right, bottom, scale));
                place(plan, make(right, 0, scale));
                place(plan, make(0, bottom, scale));
            }

            // A run of side-by-side ROIs in one lane, footprints one pixel apart
            int x0 = int(random_() % 40);
            int y0 = int(random_() % std::max(1, options_.height - 1 - make(0, 0, 1).span_y));
            for (int count = 0; count < 6; count++) {
                int scale = int(random_() % std::min(2, top_scale + 1));
                PlacedRoi placed = make(x0, y0, scale);
                if (!fits(placed))
                    break;
                place(plan, placed);
                x0 += placed.span_x + 1;
            }

            // Random ROIs, some repeated in a second lane
            if (options_.layout == "mixed")
                for (int attempt = 0; attempt < 200; attempt++) {
                    int scale = int(random_() % (top_scale + 1));
                    PlacedRoi probe = make(0, 0, scale);
                    int x_room = options_.width - 1 - probe.span_x;
                    int y_room = options_.height - 1 - probe.span_y;
                    PlacedRoi placed = make(int(random_() % (x_room + 1)), int(random_() % (y_room + 1)), scale);
                    place(plan, placed);
                    if (random_() % 4 == 0)
                        place(plan, placed);
                }
        }
    }

private:
    const Options& options_;
    std::mt19937& random_;
};

static std::vector<int> make_image(const Options& options, std::mt19937& random, int pair)
{
    std::vector<int> image(size_t(options.width) * options.height);
    for (int y = 0; y < options.height; y++)
        for (int x = 0; x < options.width; x++) {
            int value;
            if (options.image == "ramp")
                value = (x * 37 + y * 11 + pair * 5) % 4096;
            else if (options.image == "edges")
                value = ((x / 7 + y / 5) % 2) ? 4095 : (((x * y) % 13) < 2 ? 4095 : 0);
            else
                value = int(random() % 4096);
            image[size_t(y) * options.width + x] = value;
        }
    return image;
}

static uint32_t get_bits(const VlWide<48>& wide, int lsb, int width)
{
    uint32_t value = 0;
    for (int bit = 0; bit < width; bit++) {
        int position = lsb + bit;
        value |= ((wide[position / 32] >> (position % 32)) & 1u) << bit;
    }
    return value;
}

struct Job {
    int slot;
    int row;
    int column;
};

struct Answer {
    uint64_t due;
    int lane;
    int slot;
    int row;
    int column;
};

struct Deferred {
    int slot;
    int row;
    int column;
};

int main(int argc, char** argv)
{
    Options options = parse(argc, argv);
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vpyramid>(context.get());
    std::mt19937 random(options.seed);

    const int width = options.width;
    const int height = options.height;
    const int rw = options.roi_width;
    const int rh = options.roi_height;
    const int pair_lines = height + options.blank_lines;
    std::printf("pyramid_tb: W %d, H %d, line period %d, ROI %dx%d cells, layout %s, fetch %s, image %s, seed %u\n",
                width, height, options.line_period, rw, rh, options.layout.c_str(), options.fetch.c_str(),
                options.image.c_str(), options.seed);

    // Plan every pair and its expected cells
    Planner planner(options, random);
    std::vector<PairPlan> plans(options.pairs);
    for (int pair = 0; pair < options.pairs; pair++) {
        PairPlan& plan = plans[pair];
        plan.image = make_image(options, random, pair);
        plan.committed = pair != options.skip_commit;
        plan.aborted = pair == options.abort_pair;
        planner.layout(plan);
        int count = 0;
        for (int lane = 0; lane < 4; lane++)
            for (PlacedRoi& placed : plan.lanes[lane]) {
                placed.cells = reference_cells(plan.image, width, placed.roi, rw, placed.rh, options.fault);
                count++;
            }
        std::printf("pair %d: %d ROIs (%zu %zu %zu %zu per lane)%s%s\n", pair, count, plan.lanes[0].size(),
                    plan.lanes[1].size(), plan.lanes[2].size(), plan.lanes[3].size(),
                    plan.committed ? "" : ", not committed", plan.aborted ? ", aborted" : "");
    }

    uint64_t cycle = 0;
    auto tick = [&]() {
        top->clk = 1;
        top->eval();
        context->timeInc(1);
        top->clk = 0;
        top->eval();
        context->timeInc(1);
        cycle++;
    };

    auto clear_inputs = [&]() {
        top->pair_start = 0;
        top->pair_abort = 0;
        top->rect_valid = 0;
        top->roi_write = 0;
        top->roi_commit = 0;
        top->fetch_valid = 0;
    };

    top->clk = 0;
    top->rst_n = 0;
    top->cfg_width = width;
    top->cfg_height = height;
    top->cfg_roi_width = rw;
    top->cfg_roi_height = rh;
    top->rect_x = 0;
    top->rect_y = 0;
    top->rect_data = 0;
    top->roi_lane = 0;
    top->roi_slot = 0;
    top->roi_x0 = 0;
    top->roi_y0 = 0;
    top->roi_scale = 0;
    top->fetch_slot = 0;
    top->fetch_row = 0;
    top->fetch_column = 0;
    clear_inputs();
    top->eval();
    for (int i = 0; i < 5; i++)
        tick();
    top->rst_n = 1;
    for (int i = 0; i < 5; i++)
        tick();

    // Counters over the run
    long mismatches = 0;
    long protocol_errors = 0;
    long fetches_total = 0;
    long back_to_back = 0;
    long edge_fetches = 0;
    long overruns = 0;
    long window_misses = 0;

    // Queue the ROI writes of a pair, each one or two clocks long
    struct Write {
        int lane;
        const PlacedRoi* placed;
        int slot;
    };
    auto queue_writes = [&](const PairPlan& plan) {
        std::deque<Write> writes;
        for (int lane = 0; lane < 4; lane++)
            for (size_t slot = 0; slot < plan.lanes[lane].size(); slot++)
                writes.push_back({lane, &plan.lanes[lane][slot], int(slot)});
        std::shuffle(writes.begin(), writes.end(), random);
        std::stable_sort(writes.begin(), writes.end(),
                         [](const Write& a, const Write& b) { return a.slot < b.slot; });
        return writes;
    };

    std::deque<Write> writes = queue_writes(plans[0]);
    int write_hold = 0;
    int write_gap = 0;

    // Drive the queued writes, one step per clock; returns false when done
    auto drive_writes = [&]() -> bool {
        top->roi_write = 0;
        if (write_hold > 0) {
            top->roi_write = 1;
            write_hold--;
            return true;
        }
        if (writes.empty())
            return false;
        if (write_gap > 0) {
            write_gap--;
            return true;
        }
        const Write& write = writes.front();
        top->roi_write = 1;
        top->roi_lane = write.lane;
        top->roi_slot = write.slot;
        top->roi_x0 = write.placed->roi.x0;
        top->roi_y0 = write.placed->roi.y0;
        top->roi_scale = write.placed->roi.scale;
        write_hold = (options.hold_writes && random() % 2) ? 1 : 0;
        write_gap = int(random() % 12);
        writes.pop_front();
        return true;
    };

    // Write and commit the first list before the first pair
    while (drive_writes())
        tick();
    top->roi_write = 0;
    if (plans[0].committed) {
        top->roi_commit = 1;
        tick();
        top->roi_commit = 0;
    }
    for (int i = 0; i < 20; i++)
        tick();

    for (int pair = 0; pair < options.pairs; pair++) {
        const PairPlan& plan = plans[pair];
        const bool active = plan.committed;

        // Fetch server state
        std::deque<Job> jobs[4];
        bool job_running[4] = {false, false, false, false};
        Job job[4];
        int gap[4] = {0, 0, 0, 0};
        int burst[4] = {0, 0, 0, 0};
        bool fetched_last[4] = {false, false, false, false};
        int last_slot[4] = {-1, -1, -1, -1};
        int last_row[4] = {0, 0, 0, 0};
        int last_column[4] = {0, 0, 0, 0};
        std::vector<Deferred> deferred[4];
        std::deque<Answer> answers;

        // Event bookkeeping per lane and slot
        std::map<std::pair<int, int>, std::vector<int>> starts, dones;
        long pair_fetches = 0;
        long pair_mismatches = 0;

        top->pair_start = 1;
        tick();
        top->pair_start = 0;
        const uint64_t pair_begin = cycle;
        const uint64_t lines_end = pair_begin + uint64_t(pair_lines) * options.line_period;
        bool next_written = false;
        if (pair + 1 < options.pairs)
            writes = queue_writes(plans[pair + 1]);

        while (true) {
            const uint64_t offset = cycle - pair_begin;
            const bool in_lines = cycle < lines_end;

            // Check answers due now
            while (!answers.empty() && answers.front().due == cycle) {
                const Answer& answer = answers.front();
                const PlacedRoi& placed = plan.lanes[answer.lane][answer.slot];
                int mismatch_values = 0;
                for (int k = 0; k < 32; k++) {
                    int cell = k / 8;
                    int bin = k % 8;
                    int cx = answer.column + (cell & 1);
                    int cy = answer.row + (cell >> 1);
                    int expected = placed.cells[(size_t(cy) * rw + cx) * 8 + bin];
                    int got = int(get_bits(top->fetch_data, 384 * answer.lane + 12 * k, 12));
                    if (got != expected) {
                        if (mismatches + mismatch_values < 10)
                            std::printf("  mismatch: pair %d lane %d slot %d block (%d, %d) a[%d] = %d, expected %d\n",
                                        pair, answer.lane, answer.slot, answer.column, answer.row, k, got, expected);
                        mismatch_values++;
                    }
                }
                if (mismatch_values) {
                    mismatches++;
                    pair_mismatches++;
                }
                answers.pop_front();
            }

            // Collect events of this clock
            int start_slot[4] = {-1, -1, -1, -1};
            int start_index[4] = {0, 0, 0, 0};
            for (int lane = 0; lane < 4; lane++) {
                bool done = (top->cellrow_done >> lane) & 1;
                bool start = (top->cellrow_start >> lane) & 1;
                int slot = (top->cellrow_slot >> (5 * lane)) & 31;
                int index = (top->cellrow_index >> (5 * lane)) & 31;
                if ((top->lane_overrun >> lane) & 1)
                    overruns++;
                if (done && start) {
                    std::printf("  error: lane %d pulses done and start in one clock\n", lane);
                    protocol_errors++;
                }
                if ((done || start) && (!active || slot >= int(plan.lanes[lane].size()))) {
                    std::printf("  error: lane %d event for slot %d outside the ROI list\n", lane, slot);
                    protocol_errors++;
                    continue;
                }
                if (done) {
                    dones[{lane, slot}].push_back(index);
                    if (index >= 1)
                        jobs[lane].push_back({slot, index - 1, 0});
                }
                if (start) {
                    starts[{lane, slot}].push_back(index);
                    start_slot[lane] = slot;
                    start_index[lane] = index;
                }
            }

            // Decide the fetches of this clock
            uint32_t fetch_valid = 0;
            uint32_t fetch_slot = 0;
            uint32_t fetch_row = 0;
            uint32_t fetch_column = 0;
            for (int lane = 0; lane < 4; lane++) {
                int slot = -1;
                int row = 0;
                int column = 0;

                // A deferred last block goes out in the clock of the start that ends its row
                if (start_slot[lane] >= 0 && start_index[lane] >= 3) {
                    for (size_t index = 0; index < deferred[lane].size(); index++) {
                        const Deferred& entry = deferred[lane][index];
                        if (entry.slot == start_slot[lane] && entry.row == start_index[lane] - 3) {
                            if (!fetched_last[lane]) {
                                slot = entry.slot;
                                row = entry.row;
                                column = entry.column;
                                edge_fetches++;
                            } else {
                                std::printf("  note: lane %d edge fetch of slot %d row %d skipped\n", lane,
                                            entry.slot, entry.row);
                            }
                            deferred[lane].erase(deferred[lane].begin() + long(index));
                            break;
                        }
                    }
                }

                if (slot < 0) {
                    if (!job_running[lane] && !jobs[lane].empty() && !fetched_last[lane]) {
                        job[lane] = jobs[lane].front();
                        jobs[lane].pop_front();
                        job_running[lane] = true;
                        burst[lane] = 0;
                        gap[lane] = 0;
                    }
                    // Only the next block of the same row may follow a fetch directly
                    bool follows = job_running[lane] && job[lane].slot == last_slot[lane] &&
                                   job[lane].row == last_row[lane] && job[lane].column == last_column[lane] + 1;
                    if (job_running[lane] && gap[lane] > 0) {
                        gap[lane]--;
                    } else if (job_running[lane] && fetched_last[lane] && !follows) {
                    } else if (job_running[lane]) {
                        Job& current = job[lane];
                        bool last = current.column == rw - 2;
                        const int slot_rh = plan.lanes[lane][size_t(current.slot)].rh;
                        if (options.fetch == "edge" && last && current.row + 3 < slot_rh) {
                            deferred[lane].push_back({current.slot, current.row, current.column});
                            job_running[lane] = false;
                        } else {
                            slot = current.slot;
                            row = current.row;
                            column = current.column;
                            current.column++;
                            if (last)
                                job_running[lane] = false;
                            burst[lane]++;
                            if (options.fetch == "eager" && burst[lane] >= 2) {
                                gap[lane] = 2 + int(random() % 11);
                                burst[lane] = 0;
                            } else if (options.fetch == "limit" && burst[lane] >= 2) {
                                gap[lane] = 2;
                                burst[lane] = 0;
                            } else if (options.fetch == "flood" && burst[lane] >= 2) {
                                gap[lane] = 1;
                                burst[lane] = 0;
                            } else if (options.fetch == "edge") {
                                gap[lane] = 2 + int(random() % 6);
                            }
                        }
                    }

                    // Deliberately break the rule for back-to-back fetches
                    if (options.fetch == "conflict" && slot < 0 && fetched_last[lane] && last_column[lane] != 0) {
                        slot = last_slot[lane];
                        row = last_row[lane];
                        column = 0;
                    }
                }

                if (slot >= 0) {
                    if (fetched_last[lane])
                        back_to_back++;
                    fetch_valid |= 1u << lane;
                    fetch_slot |= uint32_t(slot) << (5 * lane);
                    fetch_row |= uint32_t(row) << (5 * lane);
                    fetch_column |= uint32_t(column) << (4 * lane);
                    answers.push_back({cycle + 2, lane, slot, row, column});
                    pair_fetches++;
                    fetches_total++;
                }
                fetched_last[lane] = slot >= 0;
                last_slot[lane] = slot;
                last_row[lane] = row;
                last_column[lane] = column;
            }
            top->fetch_valid = fetch_valid;
            top->fetch_slot = fetch_slot;
            top->fetch_row = fetch_row;
            top->fetch_column = fetch_column;

            // Rows whose window ends in this clock must be complete
            for (int lane = 0; lane < 4; lane++) {
                if (start_slot[lane] < 0 || start_index[lane] < 3)
                    continue;
                int ended = start_index[lane] - 3;
                bool open = job_running[lane] && job[lane].slot == start_slot[lane] && job[lane].row == ended;
                for (const Job& queued : jobs[lane])
                    open = open || (queued.slot == start_slot[lane] && queued.row == ended);
                if (open) {
                    std::printf("  error: lane %d slot %d block row %d not fetched inside its window\n", lane,
                                start_slot[lane], ended);
                    window_misses++;
                }
            }

            // Stream the left rectified view
            top->rect_valid = 0;
            if (in_lines) {
                int line = int(offset / options.line_period);
                int position = int(offset % options.line_period);
                int y = line - 3;
                int x = position - 31;
                if (y >= 0 && y < height && x >= 0 && x < width) {
                    top->rect_valid = 1;
                    top->rect_x = x;
                    top->rect_y = y;
                    top->rect_data = plan.image[size_t(y) * width + x];
                }

                // Next pair's list goes into the pending bank during the blanking
                if (line >= height + 4 && !next_written)
                    next_written = !drive_writes();
                else
                    top->roi_write = 0;
            } else {
                top->roi_write = 0;
                break;
            }
            tick();
        }

        // End the pair, finish the writes, then commit
        top->fetch_valid = 0;
        if (plan.aborted)
            top->pair_abort = 1;
        tick();
        top->pair_abort = 0;
        while (drive_writes())
            tick();
        top->roi_write = 0;
        if (pair + 1 < options.pairs && plans[pair + 1].committed && !plan.aborted) {
            top->roi_commit = 1;
            tick();
            top->roi_commit = 0;
        }
        for (int i = 0; i < 20; i++)
            tick();
        if (pair + 1 < options.pairs && plans[pair + 1].committed && plan.aborted)
            plans[pair + 1].committed = false;

        // Every slot starts and completes each cell row once, in order
        long pair_protocol = 0;
        long unfetched = 0;
        for (int lane = 0; lane < 4; lane++) {
            unfetched += long(jobs[lane].size()) + (job_running[lane] ? 1 : 0) + long(deferred[lane].size());
            if (!active)
                continue;
            for (size_t slot = 0; slot < plan.lanes[lane].size(); slot++) {
                const std::vector<int>& slot_starts = starts[{lane, int(slot)}];
                const std::vector<int>& slot_dones = dones[{lane, int(slot)}];
                const int slot_rh = plan.lanes[lane][slot].rh;
                bool good = int(slot_starts.size()) == slot_rh && int(slot_dones.size()) == slot_rh;
                for (int j = 0; good && j < slot_rh; j++)
                    good = slot_starts[j] == j && slot_dones[j] == j;
                if (!good) {
                    if (pair_protocol < 5)
                        std::printf("  error: lane %d slot %zu has %zu starts and %zu dones\n", lane, slot,
                                    slot_starts.size(), slot_dones.size());
                    pair_protocol++;
                }
            }
        }
        protocol_errors += pair_protocol;
        if (unfetched) {
            std::printf("  error: %ld block rows left unfetched\n", unfetched);
            window_misses += unfetched;
        }
        std::printf("pair %d: %ld blocks fetched, %ld mismatched, %ld event errors\n", pair, pair_fetches,
                    pair_mismatches, pair_protocol);
    }

    std::printf("fetches %ld (%ld back to back, %ld in the closing clock), overrun pulses %ld\n", fetches_total,
                back_to_back, edge_fetches, overruns);
    top->final();

    bool pass = mismatches == 0 && protocol_errors == 0 && window_misses == 0 && fetches_total > 0 &&
                (options.expect_overrun ? overruns > 0 : overruns == 0);
    if (pass) {
        std::printf("PASS\n");
        return 0;
    }
    std::printf("FAIL: %ld mismatched blocks, %ld event errors, %ld window misses, %ld overrun pulses\n", mismatches,
                protocol_errors, window_misses, overruns);
    return 1;
}
