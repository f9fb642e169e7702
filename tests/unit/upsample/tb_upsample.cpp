// The source follows the front end rules: 8 credits, one entry per 4 cycles at most. A
// --spacing below 4 breaks the second rule for a bad input.
#include "Vupsample_bench.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

struct Entry {
    uint64_t data;
    uint32_t tile, flags, lf_flags;
};

struct Frame {
    std::string upw;
    std::vector<Entry> stream;
};

struct LfPixel {
    uint64_t data;
    uint32_t tile, flags;
    int strip, row, col;
};

struct PvSample {
    uint32_t value, chan, phase, flags;
    int strip, row, col, width, height;
};

static std::vector<Frame> frames;
static std::vector<std::vector<LfPixel>> lf_expect;
static std::vector<std::vector<PvSample>> pv_expect;

static void load(const std::string& prefix) {
    std::ifstream stream_file(prefix + ".stream"), lf_file(prefix + ".lf"), pv_file(prefix + ".pv");
    std::string line;
    while (std::getline(stream_file, line)) {
        std::istringstream in(line);
        std::string kind;
        in >> kind;
        if (kind == "F") {
            Frame frame;
            in >> frame.upw;
            frames.push_back(frame);
        } else {
            Entry entry;
            in >> std::hex >> entry.data >> entry.tile >> entry.flags >> entry.lf_flags;
            frames.back().stream.push_back(entry);
        }
    }
    while (std::getline(lf_file, line)) {
        std::istringstream in(line);
        std::string kind;
        in >> kind;
        if (kind == "F") {
            lf_expect.emplace_back();
        } else {
            LfPixel pixel;
            in >> std::hex >> pixel.data >> pixel.tile >> pixel.flags >> std::dec >> pixel.strip >> pixel.row >> pixel.col;
            lf_expect.back().push_back(pixel);
        }
    }
    while (std::getline(pv_file, line)) {
        std::istringstream in(line);
        std::string kind;
        in >> kind;
        if (kind == "F") {
            pv_expect.emplace_back();
        } else {
            PvSample sample;
            in >> std::hex >> sample.value >> std::dec >> sample.chan >> sample.phase >> std::hex >> sample.flags >> std::dec
               >> sample.strip >> sample.row >> sample.col >> sample.width >> sample.height;
            pv_expect.back().push_back(sample);
        }
    }
}

static void set_upw(Vupsample_bench* top, const std::string& hex) {
    // 180 bits, 45 hex digits, most significant first
    for (int word = 0; word < 6; word++) {
        uint32_t value = 0;
        for (int bit = 0; bit < 32; bit++) {
            int index = word * 32 + bit;
            if (index >= 180) break;
            int digit = hex[hex.size() - 1 - index / 4];
            int nibble = digit <= '9' ? digit - '0' : digit - 'a' + 10;
            if ((nibble >> (index % 4)) & 1) value |= 1u << bit;
        }
        top->cfg_upw[word] = value;
    }
}

int main(int argc, char** argv) {
    std::string prefix;
    int pv_ready_percent = 100, lf_ready_percent = 100, gap = 0;
    unsigned seed = 1;
    bool sustain = false;
    int stall = 0;
    int pv_stop = 0, pv_stop_period = 0;
    int period = 0;
    int spacing = 4;
    bool hold_outputs = false;
    int lanes = 25;
    for (int n = 1; n < argc; n++) {
        std::string arg = argv[n];
        if (arg == "--case") prefix = argv[++n];
        else if (arg == "--pv-ready") pv_ready_percent = atoi(argv[++n]);
        else if (arg == "--lf-ready") lf_ready_percent = atoi(argv[++n]);
        else if (arg == "--gap") gap = atoi(argv[++n]);
        else if (arg == "--seed") seed = atoi(argv[++n]);
        else if (arg == "--sustain") sustain = true;
        else if (arg == "--stall") stall = atoi(argv[++n]);
        else if (arg == "--pv-stop") pv_stop = atoi(argv[++n]);
        else if (arg == "--pv-stop-period") pv_stop_period = atoi(argv[++n]);
        else if (arg == "--period") period = atoi(argv[++n]);
        else if (arg == "--spacing") spacing = atoi(argv[++n]);
        else if (arg == "--hold-outputs") hold_outputs = true;
        else if (arg == "--lanes") lanes = atoi(argv[++n]);
    }
    // cycles per LF pixel: 300 products over the lanes, but at least 12 for the preview port
    int pixel_cycles = lanes < 25 ? (300 + lanes - 1) / lanes : 12;
    load(prefix);

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vupsample_bench>(context.get());
    std::mt19937 rng(seed);
    std::uniform_int_distribution<int> percent(0, 99);

    long cycle = 0;
    int stall_left[2] = {0, 0};
    int errors = 0;
    auto fail = [&](const char* what) {
        if (errors < 20) printf("cycle %ld: %s\n", cycle, what);
        errors++;
    };

    // lockstep and busy figures, taken once per cycle before the edge
    long busy_cycles = 0, busy_low = 0, lockstep_errors = 0;
    auto tick = [&]() {
        top->eval();
        if (!top->rst) {
            busy_cycles++;
            if (!top->busy) busy_low++;
            if (!top->announce_match) fail("st_credit differs from st_credit_next of the cycle before");
            if (!top->lockstep_match) {
                if (lockstep_errors == 0) fail("lockstep mismatch between the free and the gated copy");
                lockstep_errors++;
            }
        }
        top->clk = 0;
        top->eval();
        context->timeInc(1);
        top->clk = 1;
        top->eval();
        context->timeInc(1);
        cycle++;
    };

    top->rst = 1;
    top->rst_ahead = 1;
    top->st_valid = 0;
    top->pv_out_ready = 0;
    top->lf_out_ready = 0;
    set_upw(top.get(), frames[0].upw);
    for (int n = 0; n < 20; n++) {
        if (n == 19) top->rst_ahead = 0;
        tick();
    }
    top->rst = 0;

    int latency_worst = 0, latency_off = 0, latency_count = 0;
    long idle_inner = 0;
    double lf_rate_worst = 0, pv_rate_worst = 0;
    int rows_measured = 0;
    bool pv_fire_expected = false, lf_fire_expected = false, pv_done_expected = false, lf_done_expected = false;

    for (size_t f = 0; f < frames.size() && !context->gotFinish(); f++) {
        const Frame& frame = frames[f];
        set_upw(top.get(), frame.upw);
        size_t sent = 0, pv_seen = 0, lf_seen = 0;
        int credits = 8, wait = 0;
        bool pv_done = false, lf_done = false;
        int strip_count = 0;
        for (auto& sample : pv_expect[f]) strip_count = std::max(strip_count, sample.strip + 1);
        std::map<std::tuple<int, int, int>, long> lf_time;
        std::map<std::pair<int, int>, long> pv_row_start;
        std::map<int, int> strip_width;
        std::map<int, std::pair<long, long>> strip_span;
        std::map<int, long> strip_transfers;
        long frame_start = cycle;

        while (!(pv_done && lf_done && sent == frame.stream.size()) && !context->gotFinish()) {
            // with --hold-outputs the idle stretch starts as soon as the last entry is sent
            if (hold_outputs && f + 1 == frames.size() && sent == frame.stream.size()) break;

            if (cycle - frame_start > 2000000) {
                fail("timeout");
                break;
            }

            // registered pulses of the transfers in the cycle before
            if (top->pv_out_fire != pv_fire_expected) fail("pv_out_fire does not follow the transfer");
            if (top->lf_out_fire != lf_fire_expected) fail("lf_out_fire does not follow the transfer");
            if (top->pv_frame_done != pv_done_expected) fail("pv_frame_done does not follow the frame_last sample");
            if (top->lf_frame_done != lf_done_expected) fail("lf_frame_done does not follow the frame_last pixel");
            if (top->pv_frame_done) pv_done = true;
            if (top->lf_frame_done) lf_done = true;
            if (top->st_credit) credits++;
            if (credits > 8) fail("credit returned that was never used");

            // stream source
            top->st_valid = 0;
            if (wait > 0) wait--;
            if (sent < frame.stream.size() && credits > 0 && wait == 0) {
                const Entry& entry = frame.stream[sent++];
                top->st_valid = 1;
                top->st_data = entry.data;
                top->st_tile = entry.tile;
                top->st_flags = entry.flags;
                top->st_lf_flags = entry.lf_flags;
                credits--;
                wait = period > 0 ? period : spacing + (gap > 0 ? (int)(rng() % (gap + 1)) : 0);
            }

            // with --stall, each output also stops for stretches of up to that many cycles
            for (int port = 0; port < 2; port++) {
                if (stall && stall_left[port] == 0 && percent(rng) < 2) stall_left[port] = 1 + rng() % stall;
            }
            top->pv_out_ready = stall_left[0] == 0 && percent(rng) < pv_ready_percent;
            // with --pv-stop, pv_out_ready is also low for that many cycles in every period
            if (pv_stop > 0 && cycle % pv_stop_period < pv_stop) top->pv_out_ready = 0;
            top->lf_out_ready = stall_left[1] == 0 && percent(rng) < lf_ready_percent;
            for (int port = 0; port < 2; port++) {
                if (stall_left[port] > 0) stall_left[port]--;
            }

            bool pv_transfer = top->pv_out_valid && top->pv_out_ready;
            bool lf_transfer = top->lf_out_valid && top->lf_out_ready;
            pv_fire_expected = pv_transfer;
            lf_fire_expected = lf_transfer;
            pv_done_expected = pv_transfer && (top->pv_out_flags & 8);
            lf_done_expected = lf_transfer && (top->lf_out_flags & 8);

            if (lf_transfer) {
                if (lf_seen >= lf_expect[f].size()) {
                    fail("lf_out pixel beyond the frame");
                } else {
                    const LfPixel& want = lf_expect[f][lf_seen];
                    if (top->lf_out_data != want.data || top->lf_out_tile != want.tile || top->lf_out_flags != want.flags) {
                        char text[200];
                        snprintf(text, sizeof text, "lf_out pixel %zu (strip %d row %d col %d): got %012lx %04x %x, want %012lx %04x %x",
                                 lf_seen, want.strip, want.row, want.col, (unsigned long)top->lf_out_data, top->lf_out_tile,
                                 top->lf_out_flags, (unsigned long)want.data, want.tile, want.flags);
                        fail(text);
                    }
                    lf_time[{want.strip, want.row, want.col}] = cycle;
                }
                lf_seen++;
            }

            if (pv_transfer) {
                if (pv_seen >= pv_expect[f].size()) {
                    fail("pv_out sample beyond the frame");
                } else {
                    const PvSample& want = pv_expect[f][pv_seen];
                    if (top->pv_out_data != want.value || top->pv_out_chan != want.chan || top->pv_out_phase != want.phase ||
                        top->pv_out_flags != want.flags) {
                        char text[200];
                        snprintf(text, sizeof text, "pv_out sample %zu (strip %d row %d col %d): got %04x c%d p%d f%x, want %04x c%d p%d f%x",
                                 pv_seen, want.strip, want.row, want.col, top->pv_out_data, top->pv_out_chan, top->pv_out_phase,
                                 top->pv_out_flags, want.value, want.chan, want.phase, want.flags);
                        fail(text);
                    }
                    if (want.col == 0 && want.chan == 0 && want.phase == 0) pv_row_start[{want.strip, want.row}] = cycle;
                    strip_width[want.strip] = want.width;
                    auto span = strip_span.find(want.strip);
                    if (span == strip_span.end()) strip_span[want.strip] = {cycle, cycle};
                    else span->second.second = cycle;
                    strip_transfers[want.strip]++;

                    // window completion from the LF pixel two rows and columns on
                    if (sustain && want.row + 2 < want.height && want.col + 2 < want.width) {
                        auto found = lf_time.find({want.strip, want.row + 2, want.col + 2});
                        if (found == lf_time.end()) {
                            fail("preview sample left before the LF pixel that completes its window");
                        } else {
                            int latency = (int)(cycle - found->second) - 4 * (int)want.chan;
                            latency_worst = std::max(latency_worst, latency);
                            latency_count++;
                            if (latency != 6 + (int)want.phase) latency_off++;
                            if (latency > 10) {
                                char text[200];
                                snprintf(text, sizeof text, "preview sample c%d p%d of strip %d row %d col %d left %d cycles after its window",
                                         want.chan, want.phase, want.strip, want.row, want.col, latency);
                                fail(text);
                            }
                        }
                    }
                }
                pv_seen++;
            }

            tick();
        }

        // Whole preview rows of inner strips, so that the row change counts: on pv_out from the
        // first sample of a row to that of the next, on lf_out from the LF pixel that completes
        // the first window of a row to that of the next. The limit is the slot length.
        if (sustain) {
            for (auto& [key, start] : pv_row_start) {
                auto [strip, row] = key;
                auto next = pv_row_start.find({strip, row + 1});
                auto lf_start = lf_time.find({strip, row + 2, 2});
                auto lf_next = lf_time.find({strip, row + 3, 2});
                if (strip == 0 || strip + 1 >= strip_count || next == pv_row_start.end()) continue;
                int width = strip_width[strip];
                long limit = (long)pixel_cycles * width;
                long pv_cycles = next->second - start;
                pv_rate_worst = std::max(pv_rate_worst, (double)pv_cycles / width);
                rows_measured++;
                if (pv_cycles > limit) {
                    char text[200];
                    snprintf(text, sizeof text, "strip %d row %d: %.3f cycles per LF pixel on pv_out, limit %d", strip, row,
                             (double)pv_cycles / width, pixel_cycles);
                    fail(text);
                }
                if (lf_start == lf_time.end() || lf_next == lf_time.end()) continue;
                long lf_cycles = lf_next->second - lf_start->second;
                lf_rate_worst = std::max(lf_rate_worst, (double)lf_cycles / width);
                if (lf_cycles > limit) {
                    char text[200];
                    snprintf(text, sizeof text, "strip %d row %d: %.3f cycles per LF pixel on lf_out, limit %d", strip, row,
                             (double)lf_cycles / width, pixel_cycles);
                    fail(text);
                }
            }
        }

        if (pv_seen != pv_expect[f].size()) fail("pv_out sample count differs");
        if (lf_seen != lf_expect[f].size()) fail("lf_out pixel count differs");

        long idle_frame = 0;
        for (auto& [strip, span] : strip_span) {
            long idle = span.second - span.first + 1 - strip_transfers[strip];
            bool inner = strip > 0 && strip + 1 < strip_count;
            if (sustain) {
                printf("frame %zu strip %d%s: %ld samples, %ld idle pv_out cycles\n", f, strip, inner ? " (inner)" : "",
                       strip_transfers[strip], idle);
            }
            if (inner) idle_inner += idle;
            idle_frame += idle;
        }
        printf("frame %zu: %zu stream entries, %zu lf_out, %zu pv_out, %ld cycles\n", f, sent, lf_seen, pv_seen,
               cycle - frame_start);
    }

    printf("busy low in %ld of %ld cycles (%.1f%%)\n", busy_low, busy_cycles, 100.0 * busy_low / std::max(busy_cycles, 1L));

    // idle: busy must fall and stay low once the sources stop and both outputs are taken
    top->st_valid = 0;
    top->pv_out_ready = !hold_outputs;
    top->lf_out_ready = !hold_outputs;
    long settle = -1;
    for (int n = 0; n < 400; n++) {
        if (!top->busy && settle < 0) settle = n;
        if (top->busy) settle = -1;
        tick();
    }
    if (settle < 0 || settle > 200) fail("busy does not settle low at idle");
    printf("idle: busy low from drain cycle %ld of 400\n", settle);
    if (lockstep_errors) printf("lockstep: %ld mismatching cycles\n", lockstep_errors);
    else printf("lockstep: outputs of the gated copy match in all %ld cycles\n", busy_cycles);

    if (sustain) {
        printf("latency: %d samples measured, worst %d cycles, %d not at 6+phase\n", latency_count, latency_worst, latency_off);
        printf("rate: %d inner strip rows, worst %.3f cycles per LF pixel on lf_out and %.3f on pv_out, limit %d\n",
               rows_measured, lf_rate_worst, pv_rate_worst, pixel_cycles);
        if (latency_off) fail("latency differs from 6+phase with both readies high");
        if (rows_measured == 0) fail("no inner strip row to measure");
        // from 25 lanes the preview port sets the pace, so it never waits inside a strip
        if (idle_inner && lanes >= 25) fail("idle pv_out cycles inside an inner strip");
    }

    top->final();
    if (errors) {
        printf("UPSAMPLE UNIT FAIL: %d errors\n", errors);
        return 1;
    }
    printf("UPSAMPLE UNIT PASS\n");
    return 0;
}
