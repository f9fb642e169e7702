#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vlfr_front.h"
#include "Vlfr_front___024root.h"
#include "verilated.h"

struct FrameCfg {
    uint32_t dq[3], inv[3], cfl[2];
    size_t lf_end, tf_end, st_end;
};

struct LfBeat {
    uint64_t data;
    uint32_t flags;
    int frame;
};

struct Entry {
    uint64_t data;
    uint32_t tile, flags, lf_flags;
};

struct Group {
    size_t lf_start, lf_end, loads;
};

static int errors = 0;

static void fail(uint64_t cycle, const char *fmt, ...) __attribute__((format(printf, 2, 3)));

static void fail(uint64_t cycle, const char *fmt, ...) {
    char text[512];
    va_list ap;
    va_start(ap, fmt);
    vsnprintf(text, sizeof text, fmt, ap);
    va_end(ap);
    if (errors < 20) printf("ERROR cycle %llu: %s\n", (unsigned long long)cycle, text);
    errors++;
}

// second copy, clocked only in cycles where its own busy (or reset) is high
static void copy_inputs(const Vlfr_front *from, Vlfr_front *to) {
    to->rst = from->rst;
    to->rst_ahead = from->rst_ahead;
    to->scan_en = from->scan_en;
    to->zone_open = from->zone_open;
    to->lf_in_valid = from->lf_in_valid;
    to->lf_in_data = from->lf_in_data;
    to->lf_in_flags = from->lf_in_flags;
    to->tf_in_valid = from->tf_in_valid;
    to->tf_in_data = from->tf_in_data;
    to->st_credit = from->st_credit;
    to->cfg_dq = from->cfg_dq;
    to->cfg_inv = from->cfg_inv;
    to->cfg_cfl = from->cfg_cfl;
    to->frame_open = from->frame_open;
}

static void compare_outputs(uint64_t cycle, const Vlfr_front *a, const Vlfr_front *b) {
#define SAME(port)                                                                                              \
    if (a->port != b->port)                                                                                    \
        fail(cycle, "lockstep: " #port " %llx in the free copy, %llx in the gated copy", (unsigned long long)a->port, \
             (unsigned long long)b->port);
    SAME(lf_in_ready)
    SAME(tf_in_ready)
    SAME(st_valid)
    SAME(st_data)
    SAME(st_tile)
    SAME(st_flags)
    SAME(st_lf_flags)
    SAME(frame_in_done)
    SAME(map_complete)
    SAME(lf_in_fire)
    SAME(busy)
    SAME(wake)
    SAME(st_valid_next)
#undef SAME
}

static uint32_t option(int argc, char **argv, const char *name, uint32_t fallback) {
    size_t n = strlen(name);
    for (int i = 1; i < argc; i++)
        if (!strncmp(argv[i], name, n) && argv[i][n] == '=') return strtoul(argv[i] + n + 1, nullptr, 0);
    return fallback;
}

static const char *text_option(int argc, char **argv, const char *name) {
    size_t n = strlen(name);
    for (int i = 1; i < argc; i++)
        if (!strncmp(argv[i], name, n) && argv[i][n] == '=') return argv[i] + n + 1;
    return nullptr;
}

int main(int argc, char **argv) {
    const char *path = text_option(argc, argv, "+case");
    if (!path) {
        printf("usage: tb_front +case=FILE [+seed=N] [+credit_max=N] [+lf_gap=PCT] [+tf_gap=PCT] [+tf_hold=N] [+zone_gap=PCT] [+mutate=N] [+drop_credit=1]\n");
        return 2;
    }
    uint32_t seed = option(argc, argv, "+seed", 1);
    uint32_t credit_min = option(argc, argv, "+credit_min", 1);
    uint32_t credit_max = option(argc, argv, "+credit_max", 20);
    uint32_t lf_gap = option(argc, argv, "+lf_gap", 20);
    uint32_t tf_gap = option(argc, argv, "+tf_gap", 20);
    uint32_t tf_hold = option(argc, argv, "+tf_hold", 0);
    uint32_t open_delay = option(argc, argv, "+open_delay", 30);
    // 1 corrupts one expected entry, 2 demands one more map beat before a group, 3 one more cache load,
    // 4 keeps zone_open high in the copies while the ready check takes it as low,
    // 5 takes st_valid in place of st_valid_next as the announcement of the next st_valid
    uint32_t mutate = option(argc, argv, "+mutate", 0);
    uint32_t trace = option(argc, argv, "+trace", 0);
    // percentage of cycles with zone_open low, in both copies
    uint32_t zone_gap = option(argc, argv, "+zone_gap", 0);
    // bad input: the gated copy's clock decision leaves out the st_credit term of busy
    uint32_t drop_credit = option(argc, argv, "+drop_credit", 0);
    std::mt19937 rng(seed);
    std::mt19937 zone_rng(seed ^ 0x5a5a5a5au);

    std::vector<FrameCfg> frames;
    std::vector<LfBeat> lf;
    std::vector<uint32_t> tf;
    std::vector<Entry> st;
    std::vector<Group> groups;
    {
        std::ifstream in(path);
        if (!in) {
            printf("cannot read %s\n", path);
            return 2;
        }
        std::string line;
        while (std::getline(in, line)) {
            std::istringstream ls(line);
            std::string kind;
            ls >> kind;
            if (kind == "frame") {
                FrameCfg f{};
                size_t nlf, ntf, nst;
                ls >> f.dq[0] >> f.dq[1] >> f.dq[2] >> f.inv[0] >> f.inv[1] >> f.inv[2] >> f.cfl[0] >> f.cfl[1] >> nlf >> ntf >> nst;
                f.lf_end = lf.size() + nlf;
                f.tf_end = tf.size() + ntf;
                f.st_end = st.size() + nst;
                frames.push_back(f);
            } else if (kind == "lf") {
                LfBeat b;
                ls >> std::hex >> b.data >> b.flags;
                b.frame = (int)frames.size() - 1;
                lf.push_back(b);
            } else if (kind == "tf") {
                uint32_t v;
                ls >> std::hex >> v;
                tf.push_back(v);
            } else if (kind == "st") {
                Entry e;
                ls >> std::hex >> e.data >> e.tile >> e.flags >> e.lf_flags;
                st.push_back(e);
            } else if (kind == "group") {
                Group g;
                ls >> g.lf_start >> g.lf_end >> g.loads;
                groups.push_back(g);
            }
        }
    }
    if (mutate == 1 && !st.empty()) st[st.size() / 2].data ^= 1;

    Verilated::commandArgs(argc, argv);
    Vlfr_front *top = new Vlfr_front;
    Vlfr_front *gated = new Vlfr_front;
    auto *root = top->rootp;

    size_t lf_next = 0, tf_next = 0, st_next = 0;
    size_t loads_seen = 0;
    uint64_t last_load_cycle = 0;
    size_t maps_seen = 0;
    size_t credits_back = 0;
    std::deque<uint64_t> credit_due;
    uint64_t last_st_cycle = 0;
    bool seen_st = false;
    int frame_opened = -1;
    bool frame_open = false;
    bool frame_done_seen = true;
    uint64_t open_at = 0;
    bool prev_map_complete = false;
    uint64_t tf_hold_until = 0;
    const int reset_cycles = 20;
    const uint64_t limit = option(argc, argv, "+max_cycles", 2000000);
    uint64_t cycle = 0;
    uint64_t idle_since = 0;
    uint64_t busy_low = 0, counted = 0, last_busy = 0;
    bool frame_last_taken = false;
    bool announced = false, announced_known = false;

    top->clk = 0;
    top->scan_en = 0;
    top->zone_open = 1;
    top->eval();
    copy_inputs(top, gated);
    gated->clk = 0;
    gated->eval();

    for (cycle = 0; cycle < limit; cycle++) {
        bool in_reset = cycle < (uint64_t)reset_cycles + 1;
        top->rst_ahead = cycle < (uint64_t)reset_cycles;
        top->rst = cycle >= 1 && cycle <= (uint64_t)reset_cycles;
        if (cycle == 0) top->rst = 1;

        // readiness during reset
        if (in_reset && (top->lf_in_ready || top->tf_in_ready || top->st_valid))
            fail(cycle, "ready or valid high during reset");

        // frame control as the registers apply it
        if (!in_reset && !frame_open && frame_done_seen && frame_opened + 1 < (int)frames.size()) {
            bool drained = frame_opened < 0 || st_next >= frames[frame_opened].st_end;
            if (drained && open_at == 0) open_at = cycle + open_delay + rng() % 8;
            if (open_at && cycle >= open_at) {
                frame_opened++;
                const FrameCfg &f = frames[frame_opened];
                top->cfg_dq = (uint64_t)f.dq[0] | ((uint64_t)f.dq[1] << 16) | ((uint64_t)f.dq[2] << 32);
                top->cfg_inv = (uint64_t)f.inv[0] | ((uint64_t)f.inv[1] << 16) | ((uint64_t)f.inv[2] << 32);
                top->cfg_cfl = f.cfl[0] | (f.cfl[1] << 16);
                frame_open = true;
                frame_done_seen = false;
                open_at = 0;
            }
        }
        top->frame_open = frame_open;

        // lf source: holds a beat until it is taken
        if (!top->lf_in_valid && lf_next < lf.size() && (rng() % 100) >= lf_gap && !in_reset) {
            top->lf_in_valid = 1;
        }
        if (top->lf_in_valid) {
            top->lf_in_data = lf[lf_next].data;
            top->lf_in_flags = lf[lf_next].flags;
        }

        // tf source, optionally holding each map back for a while
        if (!top->tf_in_valid && tf_next < tf.size() && cycle >= tf_hold_until && (rng() % 100) >= tf_gap && !in_reset) {
            top->tf_in_valid = 1;
        }
        if (top->tf_in_valid) top->tf_in_data = tf[tf_next];

        bool zone_shut = zone_gap != 0 && zone_rng() % 100 < zone_gap;
        top->zone_open = !zone_shut || mutate == 4;

        // credits
        top->st_credit = 0;
        if (!credit_due.empty() && credit_due.front() <= cycle) {
            top->st_credit = 1;
            credit_due.pop_front();
            credits_back++;
        }

        // inputs change after the rising edge, so the gate latches see them on the falling edge
        top->clk = 0;
        top->eval();
        copy_inputs(top, gated);
        gated->clk = 0;
        gated->eval();
        compare_outputs(cycle, top, gated);
        // st_valid_next opens the upsampler's zone one cycle ahead, so it must equal st_valid
        // after every edge without reset
        if (announced_known && top->st_valid != announced)
            fail(cycle, "st_valid %d after st_valid_next %d", top->st_valid, announced);
        announced = mutate == 5 ? top->st_valid : top->st_valid_next;
        announced_known = !top->rst;
        if (zone_shut && (top->lf_in_ready || top->tf_in_ready))
            fail(cycle, "ready high while zone_open is low: lf %d tf %d", top->lf_in_ready, top->tf_in_ready);

        bool clock_gated = gated->busy || gated->rst;
        if (drop_credit && gated->st_credit) {
            gated->st_credit = 0;
            gated->eval();
            clock_gated = gated->busy || gated->rst;
            gated->st_credit = 1;
            gated->eval();
        }
        if (!in_reset) {
            counted++;
            if (!gated->busy) busy_low++;
            else last_busy = cycle;
        }

        bool lf_accept = top->lf_in_valid && top->lf_in_ready;
        bool tf_accept = top->tf_in_valid && top->tf_in_ready;

        if (lf_accept) {
            const LfBeat &b = lf[lf_next];
            if (b.frame != frame_opened || !frame_open)
                fail(cycle, "lf beat %zu of frame %d taken while frame %d open=%d", lf_next, b.frame, frame_opened, frame_open);
            for (size_t g = 0; g < groups.size(); g++) {
                if (groups[g].lf_start == lf_next) {
                    size_t need = 512 * (g + 1) + (mutate == 2 ? 1 : 0);
                    if (tf_next < need) fail(cycle, "group %zu started with %zu map beats taken", g, tf_next);
                }
            }
        }
        if (tf_accept && tf_next % 512 == 0 && tf_next > 0) {
            size_t g = tf_next / 512 - 1;
            if (g < groups.size()) {
                size_t need = groups[g].loads + (mutate == 3 ? 1 : 0);
                if (lf_next < groups[g].lf_end) fail(cycle, "map %zu opened before group %zu was taken", g + 1, g);
                if (loads_seen < need) fail(cycle, "map %zu opened with %zu of %zu cache loads", g + 1, loads_seen, need);
                else if (cycle < last_load_cycle + 12) fail(cycle, "map %zu opened %llu cycles after the last load", g + 1, (unsigned long long)(cycle - last_load_cycle));
            }
        }

        if (trace && (root->lfr_front__DOT__u_seq__DOT__slot_go || trace == 2))
            printf("slot %llu: go %d phase %d pass %d pos %d col %d flags %02x head %d flush %d send %d pass_end %d\n", (unsigned long long)cycle,
                   root->lfr_front__DOT__u_seq__DOT__slot_go, root->lfr_front__DOT__u_seq__DOT__phase_q,
                   root->lfr_front__DOT__u_seq__DOT__pass_q, root->lfr_front__DOT__u_seq__DOT__pos_q,
                   root->lfr_front__DOT__u_seq__DOT__col_q, root->lfr_front__DOT__u_seq__DOT__lf_head_flags,
                   root->lfr_front__DOT__u_seq__DOT__lf_head_valid, root->lfr_front__DOT__u_seq__DOT__flush_slot,
                   root->lfr_front__DOT__u_seq__DOT__sends, root->lfr_front__DOT__u_seq__DOT__pass_end);

        top->clk = 1;
        top->eval();
        if (clock_gated) {
            gated->clk = 1;
            gated->eval();
        }

        // outputs of the flops just clocked
        if (top->lf_in_fire != lf_accept) fail(cycle, "lf_in_fire %d for accept %d", top->lf_in_fire, lf_accept);
        // the frame's end is read from the stored flags of its last beat, one edge after it is taken
        bool frame_last = lf_accept && (lf[lf_next].flags & 0x12) == 0x12;
        if (top->frame_in_done != frame_last_taken)
            fail(cycle, "frame_in_done %d, expected %d", top->frame_in_done, frame_last_taken);
        frame_last_taken = frame_last;
        if (top->frame_in_done) {
            frame_open = false;
            frame_done_seen = true;
        }
        if (top->map_complete && !prev_map_complete) maps_seen++;
        prev_map_complete = top->map_complete;
        if (root->lfr_front__DOT__tile_load) {
            loads_seen++;
            last_load_cycle = cycle;
        }

        if (lf_accept) {
            lf_next++;
            top->lf_in_valid = 0;
        }
        if (tf_accept) {
            tf_next++;
            top->tf_in_valid = 0;
            if (tf_next % 512 == 0 && tf_hold) tf_hold_until = cycle + tf_hold;
        }

        if (top->st_valid) {
            if (seen_st && cycle - last_st_cycle < 4) fail(cycle, "stream entries %llu cycles apart", (unsigned long long)(cycle - last_st_cycle));
            seen_st = true;
            last_st_cycle = cycle;
            if (st_next >= st.size()) {
                fail(cycle, "extra stream entry data %012llx flags %03x", (unsigned long long)top->st_data, top->st_flags);
            } else {
                const Entry &e = st[st_next];
                if (top->st_data != e.data || top->st_tile != e.tile || top->st_flags != e.flags || top->st_lf_flags != e.lf_flags)
                    fail(cycle, "entry %zu: data %012llx tile %04x flags %03x lf %x, expected %012llx %04x %03x %x", st_next,
                         (unsigned long long)top->st_data, top->st_tile, top->st_flags, top->st_lf_flags,
                         (unsigned long long)e.data, e.tile, e.flags, e.lf_flags);
            }
            st_next++;
            credit_due.push_back(cycle + credit_min + rng() % (credit_max - credit_min + 1));
            std::sort(credit_due.begin(), credit_due.end());
            if (st_next - credits_back > 8) fail(cycle, "%zu entries in flight", st_next - credits_back);
        }

        bool finished = lf_next == lf.size() && tf_next == tf.size() && st_next >= st.size() && credit_due.empty();
        if (!finished) idle_since = cycle;
        if (finished && cycle > idle_since + 200) break;
        if (errors > 50) break;
    }

    if (cycle >= limit) fail(cycle, "timeout: lf %zu/%zu tf %zu/%zu st %zu/%zu", lf_next, lf.size(), tf_next, tf.size(), st_next, st.size());
    if (cycle < limit && last_busy + 100 > cycle) fail(cycle, "busy still high %llu cycles before the end", (unsigned long long)(cycle - last_busy));
    if (maps_seen != tf.size() / 512) fail(cycle, "map_complete rose %zu times for %zu maps", maps_seen, tf.size() / 512);
    printf("%s: %zu lf beats, %zu tf beats, %zu stream entries, %llu cycles\n", path, lf_next, tf_next, st_next, (unsigned long long)cycle);
    printf("busy low in %llu of %llu cycles after reset (%.1f%%)\n", (unsigned long long)busy_low, (unsigned long long)counted,
           counted ? 100.0 * busy_low / counted : 0.0);
    printf("%s\n", errors ? "FRONT UNIT FAIL" : "FRONT UNIT PASS");
    top->final();
    gated->final();
    delete top;
    delete gated;
    return errors ? 1 : 0;
}
