// Ground plane unit testbench

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vground_plane_tb.h"
#include "detector.h"
#include "ground_reference.h"
#include "verilated.h"

#ifndef LEVELS
#define LEVELS 64
#endif

namespace {

struct Options {
    std::string scenario = "short";
    unsigned seed = 1;
    int pairs = 6;
    std::string mutate;
};

[[noreturn]] void usage()
{
    std::fprintf(stderr,
                 "usage: ground_plane_tb [--scenario full|short|dense|reset|timing|overrun|interrupt] [--seed N]\n"
                 "       [--pairs N] [--mutate foot|plane|order|bound]\n");
    std::exit(2);
}

// Pair shapes that the bench can present
enum class Kind { normal, empty, abort_end, abort_mid, cut_short, abort_work, start_held, end_mid };

const char* kind_name(Kind kind)
{
    switch (kind) {
    case Kind::normal: return "normal";
    case Kind::empty: return "empty";
    case Kind::abort_end: return "aborted after the last row";
    case Kind::abort_mid: return "aborted mid-pair";
    case Kind::cut_short: return "next pair before the work ends";
    case Kind::abort_work: return "aborted during the work";
    case Kind::start_held: return "next pair without pair_end after the work";
    case Kind::end_mid: return "ended without the last sample";
    }
    return "?";
}

struct Obstacle {
    int x_first, x_last;  // half-scale columns
    int y_first, y_last;  // half-scale rows
    int disparity;
};

// Synthetic disparity map: road line, obstacles and noise
struct SceneShape {
    double road_slope = 0.5;     // disparity per bin
    double road_offset = -67.5;  // disparity at bin 0
    double invalid_share = 0.1;
    double noise_share = 0.05;
    std::vector<Obstacle> obstacles;
};

std::vector<int> render(const SceneShape& shape, int half_width, int half_height, std::mt19937& random)
{
    std::vector<int> map(static_cast<size_t>(half_width) * half_height, -1);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    std::uniform_int_distribution<int> any_level(0, LEVELS - 1);
    std::uniform_int_distribution<int> jitter(-1, 1);
    for (int y = 0; y < half_height; ++y) {
        const int road = static_cast<int>(std::lround(shape.road_slope * (y / 2) + shape.road_offset));
        for (int x = 0; x < half_width; ++x) {
            int value = -1;
            if (road >= 0 && road < LEVELS)
                value = std::min(LEVELS - 1, std::max(0, road + (unit(random) < 0.2 ? jitter(random) : 0)));
            else if (unit(random) < 0.3)
                value = any_level(random) % 3;
            for (const Obstacle& obstacle : shape.obstacles)
                if (x >= obstacle.x_first && x <= obstacle.x_last && y >= obstacle.y_first && y <= obstacle.y_last)
                    value = obstacle.disparity;
            const double roll = unit(random);
            if (roll < shape.invalid_share)
                value = -1;
            else if (roll < shape.invalid_share + shape.noise_share)
                value = any_level(random);
            map[static_cast<size_t>(y) * half_width + x] = value;
        }
    }
    return map;
}

struct PairPlan {
    Kind kind = Kind::normal;
    std::vector<int> map;
    int abort_row = 0;
    bool early_end = false;  // pair_end right after the last sample
    int interrupt_tick = 0;  // ticks after the last sample for the abort or the next pair_start
    int end_tick = -1;       // ticks after the last sample for a late pair_end
};

struct Observed {
    bool committed = false;
    int count = 0;
    int dropped = 0;
    int64_t commit_tick = -1;
    int64_t last_sample_tick = -1;
    std::vector<reference::Decision> writes;
    std::vector<uint32_t> traces;
    int overruns = 0;
    reference::Plane in_force;
};

class Bench {
public:
    Bench(const reference::Settings& settings, int argc, char** argv) : settings_(settings)
    {
        context_ = std::make_unique<VerilatedContext>();
        context_->commandArgs(argc, argv);
        top_ = std::make_unique<Vground_plane_tb>(context_.get());
        configure();
        reset(8);
    }

    ~Bench() { top_->final(); }

    void configure()
    {
        top_->cfg_width = settings_.width;
        top_->cfg_height = settings_.height;
        top_->cfg_u_margin = settings_.u_margin;
        top_->cfg_fit_first_bin = settings_.fit_first_bin;
        top_->cfg_fit_last_bin = settings_.fit_last_bin;
        top_->cfg_fit_min_count = settings_.fit_min_count;
        top_->cfg_fit_min_points = settings_.fit_min_points;
        top_->cfg_default_plane_a = static_cast<uint32_t>(settings_.default_a);
        top_->cfg_default_plane_b = static_cast<uint32_t>(settings_.default_b);
        top_->cfg_prop_min_disparity = settings_.prop_min_disparity;
        top_->cfg_prop_min_count = settings_.prop_min_count;
        top_->cfg_roi_width = settings_.roi_width;
        top_->cfg_roi_height = settings_.roi_height;
        top_->sod_wr_en = 0;
        top_->sod_wr_index = 0;
        top_->sod_wr_data = 0;
        top_->pair_start = 0;
        top_->pair_empty = 0;
        top_->pair_end = 0;
        top_->pair_abort = 0;
        top_->disp_valid = 0;
        top_->disp_x = 0;
        top_->disp_y = 0;
        top_->disp_value = 0;
        top_->disp_ok = 0;
    }

    void reset(int clocks)
    {
        top_->rst_n = 0;
        for (int index = 0; index < clocks; ++index)
            clock();
        top_->rst_n = 1;
        clock();
    }

    // Run core clocks up to and including the next divided edge
    void tick()
    {
        for (;;) {
            const bool divided = top_->tick_next;
            clock();
            if (divided)
                break;
        }
        ++ticks_;
        collect();
    }

    void idle(int count)
    {
        for (int index = 0; index < count; ++index)
            tick();
    }

    void load_scales(const std::vector<int>& table)
    {
        for (int d = 0; d < static_cast<int>(table.size()); ++d) {
            top_->sod_wr_en = 1;
            top_->sod_wr_index = d;
            top_->sod_wr_data = table[d];
            tick();
        }
        top_->sod_wr_en = 0;
        tick();
    }

    void pulse(CData& signal)
    {
        signal = 1;
        tick();
        signal = 0;
    }

    // Present one pair and record what the unit does with it
    Observed present(const PairPlan& plan, int blank_ticks, int lead_ticks)
    {
        observed_ = Observed();
        top_->pair_empty = plan.kind == Kind::empty;
        pulse(top_->pair_start);
        observed_.in_force = {static_cast<int32_t>(top_->plane_a), static_cast<int32_t>(top_->plane_b)};
        if (plan.kind == Kind::empty) {
            pulse(top_->pair_end);
            idle(4);
            return observed_;
        }
        idle(lead_ticks);

        const int half_width = settings_.width / 2;
        const int half_height = settings_.height / 2;
        const int rows = (plan.kind == Kind::abort_mid || plan.kind == Kind::end_mid) ? plan.abort_row : half_height;
        for (int y = 0; y < rows; ++y) {
            for (int x = 0; x < half_width; ++x) {
                const int value = plan.map[static_cast<size_t>(y) * half_width + x];
                top_->disp_valid = 1;
                top_->disp_x = x;
                top_->disp_y = y;
                top_->disp_value = value < 0 ? (x * 7 + y) % LEVELS : value;
                top_->disp_ok = value >= 0;
                tick();
            }
            top_->disp_valid = 0;
            idle(3);
        }
        observed_.last_sample_tick = ticks_ - 3;

        if (plan.kind == Kind::abort_mid) {
            pulse(top_->pair_abort);
            idle(blank_ticks);
            return observed_;
        }
        if (plan.kind == Kind::end_mid) {
            pulse(top_->pair_end);
            idle(blank_ticks);
            return observed_;
        }
        if (plan.kind == Kind::cut_short) {
            pulse(top_->pair_end);
            idle_after_last(plan.interrupt_tick);
            return observed_;
        }
        if (plan.kind == Kind::start_held) {
            idle_after_last(plan.interrupt_tick);
            return observed_;
        }
        if (plan.kind == Kind::abort_work) {
            idle_after_last(plan.interrupt_tick);
            pulse(top_->pair_abort);
            idle(blank_ticks);
            return observed_;
        }
        if (plan.end_tick >= 0) {
            idle_after_last(plan.end_tick);
            pulse(top_->pair_end);
            idle(blank_ticks);
            return observed_;
        }
        if (plan.early_end)
            pulse(top_->pair_end);
        idle(blank_ticks);
        if (plan.kind == Kind::abort_end)
            pulse(top_->pair_abort);
        else if (!plan.early_end)
            pulse(top_->pair_end);
        idle(4);
        return observed_;
    }

    Vground_plane_tb& top() { return *top_; }
    int64_t ticks() const { return ticks_; }

    // Idle up to the given tick after the last sample
    void idle_after_last(int64_t offset)
    {
        while (ticks_ < observed_.last_sample_tick + offset)
            tick();
    }

private:
    void clock()
    {
        top_->clk = 0;
        top_->eval();
        context_->timeInc(5);
        top_->clk = 1;
        top_->eval();
        context_->timeInc(5);
    }

    void collect()
    {
        if (top_->roi_write) {
            reference::Decision write;
            write.lane = top_->roi_lane;
            write.slot = top_->roi_slot;
            write.x0 = top_->roi_x0;
            write.y0 = top_->roi_y0;
            write.scale = top_->roi_scale;
            observed_.writes.push_back(write);
        }
        if (top_->trace_valid) {
            if (top_->trace_type != 5)
                std::printf("FAIL: trace type %d\n", top_->trace_type);
            observed_.traces.push_back(top_->trace_payload);
        }
        if (top_->roi_commit) {
            if (observed_.committed)
                std::printf("FAIL: second commit in one pair\n");
            observed_.committed = true;
            observed_.count = top_->roi_count;
            observed_.dropped = top_->roi_dropped;
            observed_.commit_tick = ticks_;
        }
        if (top_->overrun)
            ++observed_.overruns;
    }

    reference::Settings settings_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vground_plane_tb> top_;
    Observed observed_;
    int64_t ticks_ = 0;
};

uint32_t trace_word(const reference::Decision& decision)
{
    return static_cast<uint32_t>(decision.column & 0xff) | static_cast<uint32_t>(decision.disparity & 0x7f) << 8 |
           static_cast<uint32_t>(decision.scale & 0x1f) << 15 | static_cast<uint32_t>(decision.lane & 3) << 20 |
           static_cast<uint32_t>(decision.slot & 0x1f) << 22 | static_cast<uint32_t>(decision.reason & 7) << 27;
}

// Cross-check the reference against the bit-exact model's own functions
int compare_with_model(const std::vector<int>& map, const reference::Settings& settings,
                       const reference::Plane& in_force, const reference::Result& expected)
{
    ::Settings model_settings;
    model_settings.width = settings.width;
    model_settings.height = settings.height;
    model_settings.u_margin = settings.u_margin;
    model_settings.fit_first_bin = settings.fit_first_bin;
    model_settings.fit_last_bin = settings.fit_last_bin;
    model_settings.fit_min_count = settings.fit_min_count;
    model_settings.fit_min_points = settings.fit_min_points;
    model_settings.prop_min_disparity = settings.prop_min_disparity;
    model_settings.prop_min_count = settings.prop_min_count;
    model_settings.roi_width = settings.roi_width;
    model_settings.roi_height = settings.roi_height;
    model_settings.disparity_levels = settings.levels;
    model_settings.scale_of_d = settings.scale_of_d;

    Histograms histograms;
    histograms.reset(settings.height / 4, settings.width / 8, settings.levels);
    const ::Plane model_plane = {in_force.a, in_force.b};
    histograms.accumulate(map, settings.width / 2, settings.height / 2, model_plane, settings.u_margin);
    ::Plane fitted;
    const bool fit_ok = fit_plane(histograms, model_settings, fitted);
    const ::Plane next = fit_ok ? fitted : model_plane;
    std::vector<Proposal> proposals = propose_columns(histograms, model_settings);
    std::vector<Roi> rois;
    std::vector<DroppedProposal> dropped;
    place_rois(proposals, next, model_settings, rois, dropped);

    int errors = 0;
    if (fit_ok != expected.fit_ok || next.a != expected.next.a || next.b != expected.next.b) {
        std::printf("FAIL: model plane %" PRId64 " %" PRId64 " (fit %d), reference %" PRId64 " %" PRId64 " (fit %d)\n",
                    next.a, next.b, fit_ok, expected.next.a, expected.next.b, expected.fit_ok);
        ++errors;
    }
    std::vector<reference::Decision> placed, drops;
    for (const auto& decision : expected.decisions)
        (decision.reason == 0 ? placed : drops).push_back(decision);
    bool same = placed.size() == rois.size() && drops.size() == dropped.size();
    for (size_t index = 0; same && index < rois.size(); ++index) {
        const Roi& roi = rois[index];
        const auto& mine = placed[index];
        same = roi.lane == mine.lane && roi.slot == mine.slot && roi.x0 == mine.x0 && roi.y0 == mine.y0 &&
               roi.scale == mine.scale && roi.column == mine.column && roi.disparity == mine.disparity;
    }
    for (size_t index = 0; same && index < dropped.size(); ++index)
        same = dropped[index].reason == drops[index].reason && dropped[index].column == drops[index].column &&
               dropped[index].disparity == drops[index].disparity;
    if (!same) {
        std::printf("FAIL: model ROI list differs from the reference (%zu ROIs and %zu drops against %zu and %zu)\n",
                    rois.size(), dropped.size(), placed.size(), drops.size());
        ++errors;
    }
    return errors;
}

// Divided cycles from the last sample to the commit, worst case for P proposals
int64_t work_bound(const reference::Settings& settings, int64_t proposals)
{
    const int64_t bins = settings.height / 4, columns = settings.width / 8, levels = settings.levels;
    return std::max(bins, columns) * levels + levels * (proposals + 2) + 10 * proposals +
           proposals * (proposals - 1) / 2 + bins + levels + 210;
}

struct Totals {
    int fit_failures = 0;
    int by_reason[6] = {0, 0, 0, 0, 0, 0};
};

class Runner {
public:
    Runner(reference::Settings settings, const Options& options, int argc, char** argv)
        : settings_(std::move(settings)), options_(options), bench_(settings_, argc, argv)
    {
        expected_plane_ = default_plane();
        bench_.idle(max_clear_ticks());
    }

    reference::Plane default_plane() const { return {settings_.default_a, settings_.default_b}; }

    int max_clear_ticks() const { return 270 * LEVELS + 64; }

    void load_scales(const std::vector<int>& table)
    {
        settings_.scale_of_d = table;
        bench_.load_scales(table);
    }

    void restart()
    {
        bench_.reset(6);
        expected_plane_ = default_plane();
        totals_ = Totals();
        settings_.scale_of_d = reference::default_scales(settings_.levels);
        bench_.idle(max_clear_ticks());
    }

    // Present a pair, check it against the reference, return the number of errors
    int run(const PairPlan& plan, int index, int blank_ticks, int lead_ticks = 16)
    {
        const Observed seen = bench_.present(plan, blank_ticks, lead_ticks);
        int errors = 0;
        std::printf("pair %d: %s", index, kind_name(plan.kind));

        if (!(seen.in_force == expected_plane_)) {
            std::printf("\nFAIL: plane in force %" PRId64 " %" PRId64 ", expected %" PRId64 " %" PRId64 "\n",
                        seen.in_force.a, seen.in_force.b, expected_plane_.a, expected_plane_.b);
            ++errors;
        }

        if (plan.kind != Kind::normal) {
            if (seen.committed) {
                std::printf("\nFAIL: %s pair committed %d ROIs\n", kind_name(plan.kind), seen.count);
                ++errors;
            }
            std::printf(", plane %" PRId64 " %" PRId64 ", no commit\n", seen.in_force.a, seen.in_force.b);
            errors += check_overrun(seen, expect_overrun_ || plan.kind == Kind::end_mid);
            expect_overrun_ = plan.kind == Kind::cut_short || plan.kind == Kind::start_held;
            expected_plane_ = default_plane();
            return errors;
        }

        reference::Result expected = reference::process(plan.map, settings_, expected_plane_);
        errors += compare_with_model(plan.map, settings_, expected_plane_, expected);
        mutate(expected);

        std::printf(", plane %" PRId64 " %" PRId64 ", fit %s, %d proposals, %d placed, %d dropped", seen.in_force.a,
                    seen.in_force.b, expected.fit_ok ? "ok" : "failed", expected.proposals, expected.placed,
                    expected.dropped);
        const int64_t bound = work_bound(settings_, expected.proposals) - (options_.mutate == "bound" ? 1000 : 0);
        if (plan.early_end && seen.commit_tick >= 0)
            std::printf(", done %" PRId64 " ticks after the last sample (bound %" PRId64 ")",
                        seen.commit_tick - seen.last_sample_tick, bound);
        std::printf("\n");
        if (plan.early_end && seen.commit_tick - seen.last_sample_tick > bound) {
            std::printf("FAIL: the work took longer than the derived bound\n");
            ++errors;
        }

        if (expected.proposals > 128) {
            std::printf("FAIL: scene has %d proposals, more than the local-maximum rule allows\n", expected.proposals);
            ++errors;
        }
        if (!seen.committed) {
            std::printf("FAIL: no commit\n");
            ++errors;
        } else if (seen.count != expected.placed || seen.dropped != std::min(255, expected.dropped)) {
            std::printf("FAIL: commit %d placed %d dropped, expected %d and %d\n", seen.count, seen.dropped,
                        expected.placed, expected.dropped);
            ++errors;
        }
        errors += check_overrun(seen, expect_overrun_);
        expect_overrun_ = false;

        // Compare the writes
        std::vector<reference::Decision> placed;
        for (const auto& decision : expected.decisions)
            if (decision.reason == 0)
                placed.push_back(decision);
        const size_t write_count = std::max(placed.size(), seen.writes.size());
        int write_errors = 0;
        for (size_t n = 0; n < write_count; ++n) {
            const bool have_seen = n < seen.writes.size(), have_expected = n < placed.size();
            const bool same = have_seen && have_expected && seen.writes[n].lane == placed[n].lane &&
                              seen.writes[n].slot == placed[n].slot && seen.writes[n].x0 == placed[n].x0 &&
                              seen.writes[n].y0 == placed[n].y0 && seen.writes[n].scale == placed[n].scale;
            if (!same && write_errors++ < 5) {
                std::printf("FAIL: ROI %zu:", n);
                if (have_seen)
                    std::printf(" RTL lane %d slot %d (%d, %d) scale %d;", seen.writes[n].lane, seen.writes[n].slot,
                                seen.writes[n].x0, seen.writes[n].y0, seen.writes[n].scale);
                if (have_expected)
                    std::printf(" expected lane %d slot %d (%d, %d) scale %d", placed[n].lane, placed[n].slot,
                                placed[n].x0, placed[n].y0, placed[n].scale);
                std::printf("\n");
            }
        }
        errors += write_errors;

        // Compare the proposal trace
        const size_t trace_count = std::max(expected.decisions.size(), seen.traces.size());
        int trace_errors = 0;
        for (size_t n = 0; n < trace_count; ++n) {
            const bool have_seen = n < seen.traces.size(), have_expected = n < expected.decisions.size();
            const uint32_t want = have_expected ? trace_word(expected.decisions[n]) : 0;
            if ((!have_seen || !have_expected || seen.traces[n] != want) && trace_errors++ < 5)
                std::printf("FAIL: trace %zu: RTL %s%08x, expected %s%08x\n", n, have_seen ? "" : "none ",
                            have_seen ? seen.traces[n] : 0, have_expected ? "" : "none ", want);
        }
        errors += trace_errors;

        // Track the plane and the counters
        expected_plane_ = expected.next;
        if (!expected.fit_ok)
            ++totals_.fit_failures;
        for (int reason = 1; reason < 6; ++reason)
            totals_.by_reason[reason] += expected.by_reason[reason];
        for (int reason = 1; reason < 6; ++reason)
            reasons_seen_[reason] += expected.by_reason[reason];
        last_work_ticks_ = seen.commit_tick - seen.last_sample_tick;
        return errors;
    }

    int check_counters()
    {
        auto& top = bench_.top();
        const int seen[6] = {0, top.drop_no_scale, top.drop_too_large, top.drop_no_lane, 0, top.drop_duplicate};
        int errors = 0;
        if (top.fit_failures != totals_.fit_failures) {
            std::printf("FAIL: FIT_FAILURES %d, expected %d\n", top.fit_failures, totals_.fit_failures);
            ++errors;
        }
        for (int reason : {1, 2, 3, 5})
            if (seen[reason] != totals_.by_reason[reason]) {
                std::printf("FAIL: drops for reason %d: %d, expected %d\n", reason, seen[reason],
                            totals_.by_reason[reason]);
                ++errors;
            }
        std::printf("counters: %d fit failures, drops %d no scale, %d too large, %d no lane, %d duplicate\n",
                    top.fit_failures, seen[1], seen[2], seen[3], seen[5]);
        return errors;
    }

    Bench& bench() { return bench_; }
    const reference::Settings& settings() const { return settings_; }
    int reasons_seen(int reason) const { return reasons_seen_[reason]; }
    int64_t last_work_ticks() const { return last_work_ticks_; }

private:
    // The next pair_start after a cut-short pair finds the unit busy
    int check_overrun(const Observed& seen, bool expected) const
    {
        if (expected && seen.overruns == 0) {
            std::printf("FAIL: no overrun flagged at pair_start during the work or at an early pair_end\n");
            return 1;
        }
        if (!expected && seen.overruns != 0) {
            std::printf("FAIL: %d overrun ticks\n", seen.overruns);
            return 1;
        }
        return 0;
    }

    void mutate(reference::Result& expected) const
    {
        if (options_.mutate == "foot") {
            for (auto& decision : expected.decisions)
                if (decision.reason == 0) {
                    decision.y0 += 4;
                    break;
                }
        }
        else if (options_.mutate == "order" && expected.decisions.size() > 1)
            std::swap(expected.decisions[0], expected.decisions[1]);
        else if (options_.mutate == "plane")
            expected.next.a += 1;
    }

    reference::Settings settings_;
    Options options_;
    Bench bench_;
    reference::Plane expected_plane_;
    Totals totals_;
    int reasons_seen_[6] = {0, 0, 0, 0, 0, 0};
    int64_t last_work_ticks_ = 0;
    bool expect_overrun_ = false;
};

// Obstacles standing on the road at random columns
std::vector<Obstacle> random_obstacles(std::mt19937& random, int count, int half_width, int half_height,
                                       double slope, double offset, int min_disparity)
{
    std::vector<Obstacle> obstacles;
    std::uniform_int_distribution<int> column(0, half_width - 12);
    std::uniform_int_distribution<int> width(3, 10);
    std::uniform_int_distribution<int> level(min_disparity, LEVELS - 1);
    for (int n = 0; n < count; ++n) {
        Obstacle obstacle;
        obstacle.disparity = level(random);
        obstacle.x_first = column(random);
        obstacle.x_last = std::min(half_width - 1, obstacle.x_first + width(random));
        // Put the foot where the road has the obstacle's disparity
        int foot = half_height - 1;
        if (slope > 0)
            foot = std::min(half_height - 1, std::max(0, static_cast<int>(2 * (obstacle.disparity - offset) / slope)));
        obstacle.y_last = foot;
        obstacle.y_first = std::max(0, foot - 6 * obstacle.disparity);
        obstacles.push_back(obstacle);
    }
    return obstacles;
}

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    for (int index = 1; index < argc; ++index) {
        const std::string name = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc)
                usage();
            return argv[++index];
        };
        if (name == "--scenario")
            options.scenario = value();
        else if (name == "--seed")
            options.seed = static_cast<unsigned>(std::stoul(value()));
        else if (name == "--pairs")
            options.pairs = std::stoi(value());
        else if (name == "--mutate")
            options.mutate = value();
        else if (name.rfind("+verilator", 0) == 0)
            continue;
        else
            usage();
    }

    std::mt19937 random(options.seed);
    reference::Settings settings;
    settings.levels = LEVELS;
    settings.scale_of_d = reference::default_scales(LEVELS);
    int errors = 0;

    // Blanking for the most proposals the geometry allows
    auto blanking = [&](const reference::Settings& geometry) {
        return static_cast<int>(work_bound(geometry, std::min(128, (geometry.width / 8 + 1) / 2))) + 16;
    };

    if (options.scenario == "full") {
        // Full frame: default plane, carried plane, abort, empty
        std::printf("scenario full: 1920 x 1080, ND %d, seed %u\n", LEVELS, options.seed);
        Runner runner(settings, options, argc, argv);
        const int half_width = settings.width / 2, half_height = settings.height / 2;
        const Kind kinds[] = {Kind::normal, Kind::normal, Kind::abort_end, Kind::normal, Kind::empty, Kind::normal};
        const double slopes[] = {0.5, 0.5, 0.5, 0.52, 0.5, 0.48};
        const double offsets[] = {-67.5, -67.5, -67.5, -70.0, -67.5, -64.0};
        for (int n = 0; n < 6 && n < options.pairs; ++n) {
            SceneShape shape;
            shape.road_slope = slopes[n];
            shape.road_offset = offsets[n];
            shape.obstacles = random_obstacles(random, 12, half_width, half_height, slopes[n], offsets[n], 4);
            PairPlan plan;
            plan.kind = kinds[n];
            plan.map = render(shape, half_width, half_height, random);
            plan.early_end = n == 0 || n == 3;
            errors += runner.run(plan, n, blanking(settings));
        }
        errors += runner.check_counters();
    } else if (options.scenario == "short" || options.scenario == "timing") {
        // Short crop of rows 470 to 629 with the fit range inside it
        settings.width = 640;
        settings.height = 160;
        settings.fit_first_bin = 18;
        settings.fit_last_bin = 300;
        const bool timing = options.scenario == "timing";
        std::printf("scenario %s: 640 x 160, ND %d, seed %u\n", options.scenario.c_str(), LEVELS, options.seed);
        Runner runner(settings, options, argc, argv);
        const int half_width = settings.width / 2, half_height = settings.height / 2;
        for (int n = 0; n < options.pairs; ++n) {
            std::uniform_real_distribution<double> slope(0.4, 0.6), offset(-11.0, -7.0);
            SceneShape shape;
            shape.road_slope = slope(random);
            shape.road_offset = offset(random);
            shape.noise_share = 0.02 + 0.1 * (n % 3);
            std::uniform_int_distribution<int> count(2, 40);
            shape.obstacles = random_obstacles(random, count(random), half_width, half_height, shape.road_slope,
                                               shape.road_offset, 1);
            PairPlan plan;
            plan.map = render(shape, half_width, half_height, random);
            if (!timing) {
                if (n % 7 == 3)
                    plan.kind = Kind::abort_mid, plan.abort_row = half_height / 2;
                else if (n % 7 == 5)
                    plan.kind = Kind::abort_end;
                else if (n % 11 == 9)
                    plan.kind = Kind::empty;
                plan.early_end = n % 2 == 1 && plan.kind == Kind::normal;
            } else
                plan.early_end = true;
            errors += runner.run(plan, n, blanking(settings), plan.kind == Kind::abort_mid ? 0 : 16);
        }
        errors += runner.check_counters();
    } else if (options.scenario == "dense") {
        // Widest frame with a peak in every second column bin
        settings.width = 2040;
        settings.height = 160;
        settings.fit_first_bin = 0;
        settings.fit_last_bin = 300;
        std::printf("scenario dense: 2040 x 160, ND %d, seed %u\n", LEVELS, options.seed);
        Runner runner(settings, options, argc, argv);
        std::vector<int> scales = reference::default_scales(LEVELS);
        for (int d = 40; d < 48; ++d)
            scales[d] = 24 + (d - 40) % 7;
        scales[50] = 31;
        scales[51] = 0;
        runner.load_scales(scales);
        const int half_width = settings.width / 2, half_height = settings.height / 2;
        for (int n = 0; n < options.pairs; ++n) {
            SceneShape shape;
            shape.road_slope = 0.0;
            shape.road_offset = -1.0;
            shape.invalid_share = 0.02;
            shape.noise_share = 0.0;
            std::uniform_int_distribution<int> level(4, LEVELS - 1);
            std::uniform_int_distribution<int> low_level(7, 9);
            for (int c = 0; c < settings.width / 8; ++c) {
                Obstacle obstacle;
                obstacle.x_first = 4 * c;
                obstacle.x_last = 4 * c + 3;
                // Pair 1 has one scale everywhere, so the columns clamped at
                // both borders give duplicate ROIs
                if (n == 0)
                    obstacle.disparity = 4 + (c % 4);
                else if (n == 1)
                    obstacle.disparity = 8;
                else if (c % 16 == 6)
                    obstacle.disparity = 50;
                else if (c % 16 == 10)
                    obstacle.disparity = 44;
                else
                    obstacle.disparity = n % 2 ? level(random) : low_level(random);
                obstacle.y_last = half_height - 1;
                obstacle.y_first = (c % 2 == 0) ? half_height - 12 - (c % 5) : half_height - 4;
                shape.obstacles.push_back(obstacle);
            }
            PairPlan plan;
            plan.map = render(shape, half_width, half_height, random);
            plan.early_end = n % 2 == 0;
            errors += runner.run(plan, n, blanking(settings));
        }
        errors += runner.check_counters();
        for (int reason : {1, 2, 3, 5})
            if (runner.reasons_seen(reason) == 0) {
                std::printf("FAIL: no drop for reason %d was exercised\n", reason);
                ++errors;
            }
    } else if (options.scenario == "reset" || options.scenario == "overrun") {
        // Reset or a new pair in the middle of the work
        settings.width = 640;
        settings.height = 160;
        settings.fit_first_bin = 18;
        settings.fit_last_bin = 300;
        std::printf("scenario %s: 640 x 160, ND %d, seed %u\n", options.scenario.c_str(), LEVELS, options.seed);
        Runner runner(settings, options, argc, argv);
        const int half_width = settings.width / 2, half_height = settings.height / 2;
        auto scene = [&]() {
            SceneShape shape;
            shape.road_slope = 0.5;
            shape.road_offset = -8.75;
            shape.obstacles = random_obstacles(random, 20, half_width, half_height, 0.5, -8.75, 1);
            PairPlan plan;
            plan.map = render(shape, half_width, half_height, random);
            return plan;
        };
        int index = 0;
        errors += runner.run(scene(), index++, blanking(settings));
        if (options.scenario == "reset") {
            // Stop in the middle of the accumulation, reset, then start over
            Bench& bench = runner.bench();
            bench.top().pair_empty = 0;
            bench.pulse(bench.top().pair_start);
            for (int n = 0; n < 2000; ++n) {
                bench.top().disp_valid = 1;
                bench.top().disp_x = n % half_width;
                bench.top().disp_y = n / half_width;
                bench.top().disp_value = 9;
                bench.top().disp_ok = 1;
                bench.tick();
            }
            bench.top().disp_valid = 0;
            std::printf("reset in the middle of a pair\n");
            runner.restart();
        } else {
            PairPlan cut = scene();
            cut.kind = Kind::cut_short;
            errors += runner.run(cut, index++, 0);
        }
        for (int n = 0; n < options.pairs; ++n)
            errors += runner.run(scene(), index++, blanking(settings), runner.max_clear_ticks());
        errors += runner.check_counters();
    } else if (options.scenario == "interrupt") {
        // Abort, pair_start and a late pair_end in each step of the work, then pairs in the clear
        settings.width = 640;
        settings.height = 160;
        settings.fit_first_bin = 18;
        settings.fit_last_bin = 300;
        std::printf("scenario interrupt: 640 x 160, ND %d, seed %u\n", LEVELS, options.seed);
        Runner runner(settings, options, argc, argv);
        const int half_width = settings.width / 2, half_height = settings.height / 2;
        SceneShape shape;
        shape.road_slope = 0.5;
        shape.road_offset = -8.75;
        shape.obstacles = random_obstacles(random, 20, half_width, half_height, 0.5, -8.75, 1);
        const std::vector<int> map = render(shape, half_width, half_height, random);
        const int blank = blanking(settings);
        int index = 0;
        auto plan_of = [&](Kind kind) {
            PairPlan plan;
            plan.kind = kind;
            plan.map = map;
            return plan;
        };

        // Measure the work under the default plane, then return to it
        PairPlan first = plan_of(Kind::normal);
        first.early_end = true;
        errors += runner.run(first, index++, blank);
        const int64_t work = runner.last_work_ticks();
        errors += runner.run(plan_of(Kind::empty), index++, blank);

        // Offsets in the pass, the fit and the placement
        const int64_t pass = static_cast<int64_t>(std::max(settings.height / 4, settings.width / 8)) * LEVELS;
        const int64_t in_pass = pass / 2, in_fit = pass + 16, in_place = work - 6;
        std::printf("work %" PRId64 " ticks, pass %" PRId64 " ticks, events at %" PRId64 ", %" PRId64 " and %" PRId64
                    " ticks after the last sample\n", work, pass, in_pass, in_fit, in_place);
        if (work <= in_fit + 16) {
            std::printf("FAIL: the work of %" PRId64 " ticks leaves no placement step to interrupt\n", work);
            ++errors;
        }
        for (int64_t offset : {in_pass, in_fit, in_place}) {
            PairPlan plan = plan_of(Kind::abort_work);
            plan.interrupt_tick = static_cast<int>(offset);
            errors += runner.run(plan, index++, blank);
        }
        for (int64_t offset : {in_fit, in_place}) {
            PairPlan plan = plan_of(Kind::cut_short);
            plan.interrupt_tick = static_cast<int>(offset);
            errors += runner.run(plan, index++, blank);
        }
        PairPlan held = plan_of(Kind::start_held);
        held.interrupt_tick = static_cast<int>(work + 20);
        errors += runner.run(held, index++, blank);
        for (int64_t offset : {in_fit, in_place}) {
            PairPlan plan = plan_of(Kind::normal);
            plan.end_tick = static_cast<int>(offset);
            errors += runner.run(plan, index++, blank);
            errors += runner.run(plan_of(Kind::empty), index++, blank);
        }

        // pair_end without the last sample starts a clear, and three pairs arrive during it
        PairPlan cut = plan_of(Kind::end_mid);
        cut.abort_row = half_height / 2;
        errors += runner.run(cut, index++, 4);
        PairPlan no_samples = plan_of(Kind::abort_mid);
        no_samples.abort_row = 0;
        errors += runner.run(no_samples, index++, 4, 4);
        no_samples.kind = Kind::end_mid;
        errors += runner.run(no_samples, index++, 4, 4);
        errors += runner.run(plan_of(Kind::empty), index++, 4);
        errors += runner.run(plan_of(Kind::normal), index++, blank, runner.max_clear_ticks());
        errors += runner.check_counters();
    } else
        usage();

    std::printf("%s: %d errors\n", errors == 0 ? "PASS" : "FAIL", errors);
    return errors == 0 ? 0 : 1;
}
