// Far-end agents, channel and back-end models and the scoreboard glue of the top-level testbench.
#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <unordered_map>
#include <vector>

#include "svdpi.h"
#include "verilated.h"
#include "ficon_model_dpi.h"

namespace {

// CODES
constexpr int LH_IU = 1, LH_ACK = 2;
constexpr int FL_IDLE = 0x0, FL_SOF = 0x3, FL_MID = 0x5, FL_EOF = 0x6;
constexpr int TS_SEQ[4] = {0xD, 0xF, 0x0, 0x0};
constexpr int TS2_BEAT3 = 0x8;
constexpr int IU_CMD = 1, IU_DATAHDR = 2, IU_CONTROL = 3;
constexpr int IU_STATUS = 8, IU_CREDIT = 9, IU_RETRY = 0xA;
constexpr int ST_GOOD = 0, ST_UNIT_CHECK = 1, ST_BUSY = 2, ST_LINK_ERROR = 3, ST_ABORTED = 4, ST_PROTOCOL = 5;
constexpr int ST_CONTEXT = 6;
constexpr int REC_DISPATCH = 1, REC_ABORT = 2;
constexpr int CPL_TYPE = 1, CS_OK = 0, CS_ERROR = 1, CS_RETRY = 2, CS_ABORTED = 3;
constexpr int CTL_ABORT = 1;
constexpr int WINDOW = 4;
constexpr int REPLAY_WINDOW = 64;
constexpr int REPLAY_TIMEOUT = 512;
constexpr double BEAT_NS = 1000.0 / 120.0;
constexpr double XOFF_GRACE_NS = 64 * BEAT_NS;   // our header in, their frame in progress out
constexpr long HEADER_REPEAT_BEATS = 256;
constexpr double ENGINE_NS = 1000.0 / 75.0;

// RANDOM AND REPORTING
std::mt19937_64 rng(1);
double urand() { return std::uniform_real_distribution<double>(0.0, 1.0)(rng); }
int irand(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng); }

double now_ns = 0.0;
int error_count = 0;
int model_handle = -1;
int variant = 0;
std::string plant;
bool trace = false;

std::string hex_words(const std::vector<uint32_t>& words) {
  std::string text;
  char buffer[12];
  for (uint32_t w : words) {
    std::snprintf(buffer, sizeof buffer, " %08x", w);
    text += buffer;
  }
  return text;
}

void fail(const char* format, ...) {
  error_count++;
  if (error_count > 25) return;
  va_list args;
  va_start(args, format);
  std::printf("[%11.1f ns] ERROR: ", now_ns);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  std::fflush(stdout);
}

void info(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::printf("[%11.1f ns] ", now_ns);
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  std::fflush(stdout);
}

// The model keeps its first message, so only the first refusal is printed in full.
int model_refusals = 0;
void model_check(int rc, const char* what) {
  if (rc == 0) return;
  if (++model_refusals == 1) fail("reference model refused %s: %s", what, fm_error(model_handle));
  else error_count++;
}

// LINK STATE AS TOLD TO THE MODEL
bool model_up[2] = {true, true};
bool engine_reset_armed = false;
int engine_epoch = 0;

void model_link(int link, bool up) {
  if (model_up[link] == up) return;
  model_up[link] = up;
  if (link == 0) fm_front_link(model_handle, up ? 1 : 0);
  else fm_back_link(model_handle, up ? 1 : 0);
}

// MODEL HANDLES
// Every handle checks the back-end agent's holds and execution order. The dispatch tap, when
// it is compiled in, also makes the model check each credit when it is seen.
bool tap_present = false;
long tap_records = 0;
int tap_handle = -1;
bool delivery_tap_present = false;
bool front_tap_present = false;
bool front_level_now = false;

// Arrival order of command IUs at the pins, so that the delivery tap can count each CCW 0 that
// joins its device queue behind a CCW whose command arrived after its FIRST command.
std::unordered_map<uint64_t, long> command_arrival;
std::unordered_map<int, long> device_latest;
long command_arrivals = 0;
long first_overtaken = 0;

int model_open() {
  int handle = fm_create(variant, WINDOW);
  if (handle >= 0) fm_watch_backend(handle);
  if (handle >= 0 && delivery_tap_present) fm_watch_delivery(handle);
  if (handle >= 0 && front_tap_present) {
    fm_watch_front(handle);
    if (front_level_now) fm_front_level(handle, 1);
  }
  return handle;
}

void model_backend_execute(const std::vector<uint32_t>& completion) {
  model_check(fm_backend_execute(model_handle, completion.data()), "a back-end execution");
}

long delivery_ops = 0;

void model_tap_check(long dispatches) {
  if (!tap_present)
    info("testbench: no dispatch tap, so credits were checked against dispatches at the end only");
  else if (dispatches > 0 && tap_records == 0)
    fail("dispatch tap: %ld dispatches at the back-end but no record at the tap", dispatches);
  // A tap that never fires leaves every dispatch refused, since none was delivered.
  if (!delivery_tap_present)
    info("testbench: no delivery tap, so device order was checked against arrival at the pins");
  else
    info("testbench: %ld ops at the delivery tap", delivery_ops);
}

// TRACE EVENTS AS SEEN BY THE TESTBENCH
// Every event that writes a trace word, in the order the testbench sees it, keyed as the high
// half of the word: {code 4, RX_ID bits 11..0, k 16}. Delivered ops come from the delivery tap,
// dispatches and completions from the back-end agent and statuses from the front agent.
struct TraceSeen {
  bool active = false;
  std::vector<uint32_t> keys;
  std::vector<double> times;
  long commands = 0, data_headers = 0, dispatches = 0, retried = 0, completions = 0, statuses = 0;
};
TraceSeen trace_seen;

void trace_event(int code, uint32_t rxid, uint32_t k) {
  if (!trace_seen.active) return;
  trace_seen.keys.push_back(uint32_t(code) << 28 | (rxid & 0xFFF) << 16 | (k & 0xFFFF));
  trace_seen.times.push_back(now_ns);
  switch (code) {
    case 1: trace_seen.commands++; break;
    case 2: trace_seen.data_headers++; break;
    case 3: trace_seen.dispatches++; break;
    case 4: trace_seen.completions++; break;
    default: trace_seen.statuses++; break;
  }
}

void engine_reset_switch();
void stop_snapshot(int link);

uint32_t crc_table[256];
void crc_init() {
  for (uint32_t i = 0; i < 256; i++) {
    uint32_t c = i;
    for (int j = 0; j < 8; j++) c = (c & 1) ? (0xEDB88320u ^ (c >> 1)) : (c >> 1);
    crc_table[i] = c;
  }
}
uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t c = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) c = crc_table[(c ^ data[i]) & 0xFF] ^ (c >> 8);
  return c ^ 0xFFFFFFFFu;
}

std::vector<uint32_t> to_words(const std::vector<uint8_t>& bytes) {
  std::vector<uint32_t> words((bytes.size() + 3) / 4, 0);
  for (size_t i = 0; i < bytes.size(); i++) words[i / 4] |= uint32_t(bytes[i]) << (8 * (i % 4));
  return words;
}
std::vector<uint8_t> to_bytes(const std::vector<uint32_t>& words, size_t count) {
  std::vector<uint8_t> bytes(count);
  for (size_t i = 0; i < count; i++) bytes[i] = uint8_t(words[i / 4] >> (8 * (i % 4)));
  return bytes;
}

// UPPER LAYER OF A LINK AGENT
class Upper {
 public:
  virtual ~Upper() {}
  virtual bool next_iu(std::vector<uint8_t>& payload, int& tag) = 0;
  virtual void reported(int tag, const std::vector<uint8_t>& payload) = 0;  // link order, first intact copy
  virtual void copy_end(int tag, double t) {}                               // every intact copy
  virtual void dropped(int tag, bool was_reported) {}                       // unacknowledged at a link loss
  virtual void delivered(const std::vector<uint8_t>& payload, double t_first) = 0;
  virtual bool room() = 0;                        // XOFF is sent while this is false
  virtual bool accept_room() { return room(); }   // frames are discarded while this is false
  virtual void link_change(bool up) = 0;
  virtual bool first_command(int tag) { return false; }
};

// LINK AGENT
struct PendingFrame {
  uint8_t seq;
  std::vector<uint8_t> payload;
  int tag;
  bool intact_seen = false;
  bool reported = false;
  bool sent = false;
};

class Link {
 public:
  Link(bool is_front) : front(is_front), lanes(is_front ? 8 : 6), word_bytes(is_front ? 4 : 3) {}

  bool front;
  int lanes, word_bytes;
  Upper* upper = nullptr;
  const char* name() const { return front ? "front" : "back"; }

  // CONFIG
  double ppm = 0.0, wander_ppm = 0.0, wander_period_ns = 50000.0;
  int skew_quarters[9] = {};
  double p_crc = 0, p_drop = 0, p_framing = 0, p_short = 0, p_stall = 0, p_gap = 0;
  int max_gap = 4;
  bool errors_injected = false;   // own frames may be lost, so NAKs from the engine are legal
  bool quiesce = false;
  bool freeze = false;
  bool declared_down = false;     // the testbench reset the engine's endpoint, wait for the retrain
  bool blackhole = false;         // every frame from the engine is lost on the wire
  bool header_repeat_check = false;
  int mute_beats = 0;
  bool plant_rx_crc = false, plant_applied = false;
  bool plant_xoff = false;   // XOFF believed sent but cleared on the wire

  // KILL (far-end reset, forwarded clock stopped)
  bool kill_pending = false, kill_midframe = false, stopped = false;
  double kill_ns = 0, kill_deadline = 0, resume_at = 0;
  int kills = 0, kills_midframe = 0;
  int kill_cut = 0;        // UIs of the last beat sent before the clock stops, 0 at a beat boundary
  int cut_left = 0;
  double stop_ns = -1;

  // RETRAIN AFTER A FIRST COMMAND (the far end falls back to training, its clock running)
  int retrain_gap = -1;    // armed: IDLE beats after the next FIRST command frame
  int retrain_left = -1;
  int retrains = 0;

  // STATISTICS
  long frames_sent = 0, iu_first = 0, replayed = 0, acks_sent = 0, naks_sent = 0, naks_received = 0;
  long accepted = 0, discarded = 0, dut_bad_frames = 0, xoff_beats_peer = 0, xoff_beats_own = 0;
  long injected_crc = 0;   // frames whose only fault is a flipped bit
  long acked = 0, ups = 0, downs = 0, timeouts = 0, injected = 0, status_discarded = 0;
  long busy_beats = 0, data_beats = 0;   // frame beats and all beats sent in DATA
  long iu_beats = 0;                      // beats of IU frames, first copies and replays
  double last_up_ns = -1;
  int align_count = 0, tx_data_count = 0, rx_data_count = 0;

  // TRANSMIT STATE
  bool tx_data = false;
  int ts_pos = 0, ts2_left = -1;
  std::deque<PendingFrame> unacked;
  size_t resend_index = 0;
  uint8_t next_seq = 0;
  bool peer_xoff = false;
  int timeout_beats = 0;
  int gap_left = 0;
  bool wire_active = false, wire_iu = false, wire_intact = true, wire_xoff = false;
  int wire_tag = -1;
  size_t wire_pos = 0;
  std::vector<uint32_t> wire_words;
  std::vector<int> wire_codes;
  size_t wire_unacked_seq = 0;

  // RECEIVE STATE
  bool rx_aligned = false, rx_data = false, rx_seen_ts2 = false, prev_code_d = false, in_frame = false;
  int rx_ts_pos = 0, rx_ts2_count = 0, rx_ts1_count = 0, bit_phase = 0;
  uint32_t frame_history = 0, rx_code = 0, rx_word = 0;
  double rx_beat_t0 = 0, rx_frame_t0 = 0, last_rx_ns = 0;
  std::vector<uint32_t> rx_words;
  uint8_t rx_expected = 0;
  std::string bad_pending;
  double bad_pending_ns = 0;
  long bad_suppressed = 0;
  bool ack_pending = false, nak_pending = false, nak_since_accept = false, xoff_sent = false, own_xoff = false;
  double xoff_deadline = -1;   // after this an IU frame from the engine breaks our XOFF
  long data_beat = 0, header_beat = 0;   // beats since our receiver entered DATA, and the last SOF
  bool header_seen = false, header_late = false;
  long first_headers = 0, first_header_worst = 0, header_gap_worst = 0;
  std::vector<std::pair<double, double>> xoff_spans;   // our XOFF, to the end of the frame that clears it
  double retrain_seen_ns = -1;
  bool up_state = false;

  double ui_now(double t) const {
    double drift = ppm + wander_ppm * std::sin(2.0 * M_PI * t / wander_period_ns);
    return (1000.0 / 480.0) * (1.0 + drift * 1e-6);
  }

  void reset_state(const char* why) {
    bool was_up = up_state;
    declared_down = false;
    if (!bad_pending.empty()) bad_suppressed++;
    bad_pending.clear();
    for (auto& frame : unacked) upper->dropped(frame.tag, frame.reported);
    unacked.clear();
    resend_index = 0;
    next_seq = 0;
    rx_expected = 0;
    ack_pending = nak_pending = nak_since_accept = false;
    peer_xoff = xoff_sent = false;
    xoff_deadline = -1;
    if (rx_data && header_late)
      fail("%s: no header from the engine in the %ld beats before the link dropped", name(), data_beat - header_beat);
    header_late = false;
    timeout_beats = 0;
    wire_active = false;
    gap_left = 0;
    tx_data = false;
    ts_pos = 0;
    ts2_left = -1;
    rx_aligned = rx_data = rx_seen_ts2 = prev_code_d = in_frame = false;
    rx_ts_pos = rx_ts2_count = bit_phase = 0;
    frame_history = rx_code = rx_word = 0;
    if (was_up) {
      up_state = false;
      downs++;
      info("%s link down: %s", name(), why);
      upper->link_change(false);
      engine_reset_switch();
    }
  }

  void check_up() {
    bool up = tx_data && rx_data;
    if (up && !up_state) {
      up_state = true;
      ups++;
      last_up_ns = now_ns;
      info("%s link up", name());
      upper->link_change(true);
    }
  }

  // A span opens when we decide on XOFF and closes only when an intact frame without it has
  // left the pins, because until then the engine can still be holding its frames for us.
  void update_own_xoff() {
    own_xoff = freeze || !upper->room();
    if (own_xoff && (xoff_spans.empty() || xoff_spans.back().second < 1e300)) xoff_spans.push_back({now_ns, 1e300});
  }

  // TRANSMIT
  void build_frame(int type, uint8_t seq, const std::vector<uint8_t>& payload) {
    std::vector<uint8_t> bytes;
    update_own_xoff();
    bool xoff_on_wire = own_xoff && !plant_xoff;
    bytes.push_back(uint8_t(type | (nak_pending ? 0x10 : 0) | (xoff_on_wire ? 0x20 : 0)));
    bytes.push_back(type == LH_IU ? seq : 0);
    bytes.push_back(uint8_t(rx_expected - 1));
    if (front) bytes.push_back(0);
    bytes.insert(bytes.end(), payload.begin(), payload.end());
    size_t total = bytes.size() + 4;
    size_t padded = (total + word_bytes - 1) / word_bytes * word_bytes;
    bytes.resize(padded - 4, 0);
    uint32_t crc = crc32(bytes.data(), bytes.size());
    for (int i = 0; i < 4; i++) bytes.push_back(uint8_t(crc >> (8 * i)));
    if (nak_pending) naks_sent++;
    nak_pending = false;
    ack_pending = false;
    xoff_sent = own_xoff;
    wire_xoff = own_xoff;

    size_t count = bytes.size() / word_bytes;
    wire_words.assign(count, 0);
    wire_codes.assign(count, FL_MID);
    for (size_t i = 0; i < bytes.size(); i++) wire_words[i / word_bytes] |= uint32_t(bytes[i]) << (8 * (i % word_bytes));
    wire_codes.front() = FL_SOF;
    wire_codes.back() = FL_EOF;
    wire_pos = 0;
    wire_intact = true;
    wire_active = true;
    frames_sent++;

    // Injected faults
    if (mute_beats > 0 || (p_drop > 0 && urand() < p_drop)) {
      wire_active = false;
      wire_intact = false;
      injected++;
      return;
    }
    uint32_t word_mask = front ? 0xFFFFFFFFu : 0xFFFFFFu;
    bool flipped = false;
    if (p_crc > 0 && urand() < p_crc) {
      size_t w = size_t(irand(0, int(count) - 1));
      wire_words[w] ^= (1u << irand(0, 8 * word_bytes - 1)) & word_mask;
      wire_intact = false;
      flipped = true;
      injected++;
    }
    if (p_framing > 0 && urand() < p_framing) {
      static const int illegal[] = {0x1, 0x2, 0x4, 0x7, 0x9, 0xA, 0xB, 0xC, 0xE};
      wire_codes[size_t(irand(1, int(count) - 1))] = illegal[irand(0, 8)];
      wire_intact = false;
      injected++;
    }
    if (p_short > 0 && urand() < p_short && count > 2) {
      size_t keep = size_t(irand(1, int(count) - 1));
      wire_words.resize(keep);
      wire_codes.resize(keep);
      wire_codes.back() = keep == 1 ? FL_SOF : FL_EOF;
      if (keep == 1) wire_codes.push_back(FL_EOF), wire_words.push_back(0);
      wire_intact = false;
      injected++;
    }
    if (flipped && wire_codes.size() == count && wire_codes.back() == FL_EOF) {
      bool codes_legal = true;
      for (size_t i = 1; i + 1 < count; i++) codes_legal = codes_legal && wire_codes[i] == FL_MID;
      if (codes_legal) injected_crc++;
    }
  }

  void start_frame() {
    bool iu_allowed = up_state && !peer_xoff && !declared_down;
    if (iu_allowed && resend_index < unacked.size()) {
      PendingFrame& frame = unacked[resend_index];
      if (frame.sent) replayed++;
      frame.sent = true;
      build_frame(LH_IU, frame.seq, frame.payload);
      wire_iu = true;
      wire_tag = frame.tag;
      wire_unacked_seq = frame.seq;
      resend_index++;
      if (!wire_active) copy_finished(false);
      return;
    }
    std::vector<uint8_t> payload;
    int tag = -1;
    if (iu_allowed && unacked.size() < REPLAY_WINDOW && !quiesce && upper->next_iu(payload, tag)) {
      PendingFrame frame;
      frame.seq = next_seq++;
      frame.payload = payload;
      frame.tag = tag;
      frame.sent = true;
      unacked.push_back(frame);
      resend_index = unacked.size();
      iu_first++;
      build_frame(LH_IU, frame.seq, payload);
      wire_iu = true;
      wire_tag = tag;
      wire_unacked_seq = frame.seq;
      if (!wire_active) copy_finished(false);
      return;
    }
    update_own_xoff();
    if (ack_pending || nak_pending || own_xoff != xoff_sent) {
      build_frame(LH_ACK, 0, {});
      wire_iu = false;
      acks_sent++;
    }
  }

  // An intact copy of an IU frame has left the pins; report in sequence order.
  void copy_finished(bool intact) {
    if (!wire_iu) return;
    for (auto& frame : unacked) {
      if (frame.seq == wire_unacked_seq) {
        if (intact) {
          // The last bit leaves on the most delayed lane, a beat plus its skew after the beat starts.
          int skew = *std::max_element(skew_quarters, skew_quarters + lanes + 1);
          frame.intact_seen = true;
          upper->copy_end(frame.tag, now_ns + BEAT_NS + skew * ui_now(now_ns) / 4.0);
        }
        break;
      }
    }
    report_in_order();
  }

  void report_in_order() {
    for (auto& frame : unacked) {
      if (frame.reported) continue;
      if (!frame.intact_seen) break;
      frame.reported = true;
      upper->reported(frame.tag, frame.payload);
    }
  }

  void data_beat_out(int& code, uint32_t& word) {
    code = FL_IDLE;
    word = 0;
    if (!unacked.empty()) {
      if (++timeout_beats >= REPLAY_TIMEOUT) {
        timeout_beats = 0;
        resend_index = 0;
        timeouts++;
      }
    } else {
      timeout_beats = 0;
    }
    if (mute_beats > 0) mute_beats--;
    data_beats++;
    if (peer_xoff) xoff_beats_peer++;
    if (own_xoff) xoff_beats_own++;

    if (!wire_active) {
      if (gap_left > 0) {
        gap_left--;
        return;
      }
      start_frame();
      if (!wire_active) return;
    }
    if (wire_pos > 0 && p_stall > 0 && urand() < p_stall) return;
    code = wire_codes[wire_pos];
    word = wire_words[wire_pos];
    busy_beats++;
    if (wire_iu) iu_beats++;
    wire_pos++;
    if (wire_pos == wire_codes.size()) {
      wire_active = false;
      if (wire_iu && retrain_gap >= 0 && upper->first_command(wire_tag)) {
        retrain_left = retrain_gap;
        retrain_gap = -1;
      }
      if (wire_xoff && wire_intact && xoff_deadline < 0) xoff_deadline = now_ns + BEAT_NS + XOFF_GRACE_NS;
      if (!wire_xoff && wire_intact) xoff_deadline = -1;
      if (!wire_xoff && wire_intact && !xoff_spans.empty() && xoff_spans.back().second == 1e300) {
        int skew = *std::max_element(skew_quarters, skew_quarters + lanes + 1);
        xoff_spans.back().second = now_ns + BEAT_NS + skew * ui_now(now_ns) / 4.0;
      }
      copy_finished(wire_intact);
      if (p_gap > 0 && urand() < p_gap) gap_left = irand(1, max_gap);
    }
  }

  // A beat cut short returns 2 plus the UIs to send, after which the clock stays stopped
  int tx_beat(double t, int& code, uint32_t& word, double& ui) {
    int result = tx_beat_whole(t, code, word, ui);
    if (result != 0 || cut_left == 0) return result;
    result = 2 + cut_left;
    stop_ns = t + cut_left * ui;
    cut_left = 0;
    stop_snapshot(front ? 0 : 1);
    stopped = true;
    resume_at = stop_ns + kill_ns;
    reset_state("far-end reset");
    return result;
  }

  int tx_beat_whole(double t, int& code, uint32_t& word, double& ui) {
    now_ns = t;
    ui = ui_now(t);
    code = 0;
    word = 0;
    if (stopped) {
      if (t < resume_at) return 1;
      stopped = false;
      info("%s far end restarts its clock", name());
    }
    if (kill_pending) {
      bool midframe = wire_active && wire_iu && wire_pos >= 1 && wire_pos + 1 < wire_codes.size();
      if (!kill_midframe || midframe || t > kill_deadline) {
        kill_pending = false;
        kills++;
        if (midframe) kills_midframe++;
        if (kill_cut > 0) {
          info("%s far end resets, clock stopped for %.0f ns after UI %d of a beat", name(), kill_ns, kill_cut - 1);
          cut_left = kill_cut;
          kill_cut = 0;
        } else {
          info("%s far end resets%s, clock stopped for %.0f ns", name(), midframe ? " in mid-frame" : "", kill_ns);
          stop_ns = t;
          stop_snapshot(front ? 0 : 1);
          stopped = true;
          resume_at = t + kill_ns;
          reset_state("far-end reset");
          return 1;
        }
      }
    }
    if (rx_aligned && t - last_rx_ns > 600.0) {
      reset_state("forwarded clock from the engine stopped");
    }
    if (retrain_left >= 0 && tx_data) {
      if (retrain_left > 0) {
        retrain_left--;
        data_beats++;
        code = FL_IDLE;
        return 0;
      }
      retrain_left = -1;
      retrains++;
      info("%s far end falls back to training after a FIRST command", name());
      reset_state("far end restarts training");
    }

    if (!tx_data) {
      if (ts_pos == 0) {
        if (ts2_left == 0) {
          if (++tx_data_count <= 3) info("%s transmitter enters DATA", name());
          tx_data = true;
          check_up();
        } else if (ts2_left < 0 && rx_aligned && (rx_data || rx_ts2_count >= 8)) {
          ts2_left = 8;
        }
      }
    }
    if (!tx_data) {
      int nibble = TS_SEQ[ts_pos];
      code = (ts_pos == 3 && rx_aligned) ? TS2_BEAT3 : nibble;
      for (int l = 0; l < lanes; l++) word |= uint32_t(nibble) << (4 * l);
      if (ts_pos == 3 && ts2_left > 0) ts2_left = rx_aligned ? ts2_left - 1 : -1;
      ts_pos = (ts_pos + 1) & 3;
      return 0;
    }
    data_beat_out(code, word);
    return 0;
  }

  // RECEIVE
  void process_ack(uint8_t ack) {
    if (unacked.empty()) {
      if (ack != uint8_t(next_seq - 1)) fail("%s: engine acknowledged sequence %d, last sent %d", name(), ack, uint8_t(next_seq - 1));
      return;
    }
    uint8_t oldest = unacked.front().seq;
    int count = uint8_t(ack - uint8_t(oldest - 1));
    if (count == 0) return;
    if (count > int(unacked.size())) {
      fail("%s: engine acknowledged sequence %d, oldest unacknowledged %d of %zu", name(), ack, oldest, unacked.size());
      return;
    }
    for (int i = 0; i < count; i++) unacked[size_t(i)].intact_seen = true;
    report_in_order();
    for (int i = 0; i < count; i++) unacked.pop_front();
    acked += count;
    resend_index = resend_index > size_t(count) ? resend_index - size_t(count) : 0;
    timeout_beats = 0;
  }

  void discard_iu() {
    discarded++;
    if (!nak_since_accept) {
      nak_pending = true;
      nak_since_accept = true;
    }
  }

  // A frame cut short by the engine falling back to training is legal, so a bad frame is
  // reported only if no training pattern follows within 16 beats.
  void bad_frame(const char* why) {
    in_frame = false;
    dut_bad_frames++;
    if (bad_pending.empty()) {
      bad_pending = why;
      bad_pending_ns = now_ns;
    }
    discard_iu();
  }

  void report_bad_frame() {
    if (bad_pending.empty() || now_ns - bad_pending_ns < 16 * BEAT_NS) return;
    fail("%s: bad frame from the engine at %.1f ns: %s", name(), bad_pending_ns, bad_pending.c_str());
    bad_pending.clear();
  }

  void frame_done() {
    size_t count = rx_words.size() * size_t(word_bytes);
    std::vector<uint8_t> bytes(count);
    for (size_t i = 0; i < count; i++) bytes[i] = uint8_t(rx_words[i / word_bytes] >> (8 * (i % word_bytes)));
    size_t header = size_t(word_bytes);
    // Frames lost on the wire: never seen, so neither acknowledged nor answered with a NAK.
    // The far end is also deaf once the testbench has reset our endpoint, as if it had already
    // seen the loss.
    if (blackhole || declared_down) {
      if (front && count == 24 && (bytes[header + 3] >> 4) == IU_STATUS) status_discarded++;
      return;
    }
    if (plant_rx_crc && accepted == 20 && bytes.size() > 8) {
      bytes[header] ^= 0x04;
      plant_rx_crc = false;
      plant_applied = true;
    }
    if (count < header + 4) return bad_frame("runt frame");
    uint32_t crc = 0;
    for (int i = 0; i < 4; i++) crc |= uint32_t(bytes[count - 4 + size_t(i)]) << (8 * i);
    if (crc != crc32(bytes.data(), count - 4)) return bad_frame("CRC mismatch");
    int type = bytes[0] & 0xF;
    bool nak = bytes[0] & 0x10, xoff = bytes[0] & 0x20;
    uint8_t seq = bytes[1], ack = bytes[2];
    if (bytes[0] & 0xC0) fail("%s: header bits 7..6 not zero", name());
    if (front && bytes[3] != 0) fail("%s: header bits 31..24 not zero", name());
    if (type != LH_IU && type != LH_ACK) return bad_frame("unknown frame type");

    process_ack(ack);
    if (nak) {
      naks_received++;
      resend_index = 0;
      timeout_beats = 0;
      if (!errors_injected) fail("%s: engine sent NAK although no frame of ours was damaged", name());
    }
    peer_xoff = xoff;

    if (type == LH_ACK) {
      if (seq != 0) fail("%s: ACK frame with sequence %d", name(), seq);
      if (count != (front ? 8u : 9u)) fail("%s: ACK frame of %zu bytes", name(), count);
      return;
    }
    std::vector<uint8_t> payload(bytes.begin() + long(header), bytes.end() - 4);
    bool size_ok = front ? (payload.size() == 8 || payload.size() == 16) : payload.size() == 32;
    if (!size_ok) fail("%s: IU frame with %zu payload bytes", name(), payload.size());
    bool room = !freeze && upper->accept_room();
    if (own_xoff && xoff_sent && xoff_deadline > 0 && rx_frame_t0 > xoff_deadline)
      fail("%s: engine started an IU frame %.0f ns after our XOFF reached it", name(), rx_frame_t0 - xoff_deadline + XOFF_GRACE_NS);
    if (seq == rx_expected && room && size_ok) {
      rx_expected++;
      accepted++;
      ack_pending = true;
      nak_since_accept = false;
      upper->delivered(payload, rx_frame_t0);
    } else {
      if (front && payload.size() == 16 && (payload[3] >> 4) == IU_STATUS) status_discarded++;
      discard_iu();
    }
  }

  void data_beat_in(int code, uint32_t word) {
    // HEADER REPEAT
    // Beats are counted from the first DATA beat, the first one after the last TS2 sequence.
    // The first header after it is kept for every test, later ones are judged with the knob.
    long beat = data_beat++;
    if (code == FL_SOF) {
      long gap = beat - header_beat;
      if (!header_seen) {
        first_header_worst = std::max(first_header_worst, gap);
        if (++first_headers <= 3) info("%s: first header from the engine %ld beats after its first DATA beat", name(), gap);
      } else {
        if (header_repeat_check) header_gap_worst = std::max(header_gap_worst, gap);
        if (header_repeat_check && gap > HEADER_REPEAT_BEATS)
          fail("%s: header from the engine %ld beats after the one before", name(), gap);
      }
      header_seen = true;
      header_late = false;
      header_beat = beat;
    } else if (header_repeat_check && beat - header_beat > HEADER_REPEAT_BEATS && !header_late) {
      header_late = true;
    } else if (header_late && beat - header_beat == 2 * HEADER_REPEAT_BEATS) {
      fail("%s: no header from the engine in %ld beats", name(), beat - header_beat);
    }
    if (prev_code_d && code == 0xF) {
      reset_state("training seen in DATA");
      retrain_seen_ns = now_ns;
      return;
    }
    if (prev_code_d) bad_frame("illegal frame-lane code 4'hD");
    prev_code_d = code == 0xD;
    switch (code) {
      case FL_IDLE:
        break;
      case FL_SOF:
        if (in_frame) bad_frame("SOF inside a frame");
        in_frame = true;
        rx_words.assign(1, word);
        rx_frame_t0 = rx_beat_t0;
        break;
      case FL_MID:
        if (!in_frame) return bad_frame("MID outside a frame");
        rx_words.push_back(word);
        break;
      case FL_EOF:
        if (!in_frame) return bad_frame("EOF outside a frame");
        rx_words.push_back(word);
        in_frame = false;
        frame_done();
        break;
      case 0xD:
        break;
      default:
        bad_frame("illegal frame-lane code");
        break;
    }
  }

  void rx_beat(int code, uint32_t word) {
    if (!rx_data) {
      bool match = code == TS_SEQ[rx_ts_pos] || (rx_ts_pos == 3 && code == TS2_BEAT3);
      if (match) {
        if (rx_ts_pos == 3) {
          if (code == TS2_BEAT3) {
            // A receiver that has really been reset needs far longer than this to align.
            if (retrain_seen_ns > 0 && now_ns - retrain_seen_ns < 2000.0) {
              fail("%s: engine sent TS2 %.0f ns after falling back to training", name(), now_ns - retrain_seen_ns);
              retrain_seen_ns = -1;
            }
            rx_ts2_count++;
            rx_seen_ts2 = true;
            rx_ts1_count = 0;
          } else {
            rx_ts2_count = 0;
            if (tx_data && ++rx_ts1_count >= 8) {
              rx_ts1_count = 0;
              reset_state("engine restarted training");
              return;
            }
          }
        }
        rx_ts_pos = (rx_ts_pos + 1) & 3;
        return;
      }
      if (rx_seen_ts2 && rx_ts_pos == 0) {
        if (++rx_data_count <= 3) info("%s receiver enters DATA", name());
        rx_data = true;
        data_beat = header_beat = 0;
        header_seen = header_late = false;
        check_up();
        data_beat_in(code, word);
        return;
      }
      rx_aligned = false;
      rx_seen_ts2 = false;
      rx_ts2_count = 0;
      frame_history = 0;
      ts2_left = -1;
      return;
    }
    data_beat_in(code, word);
  }

  void rx_bit(double t, int frame_bit, uint32_t data_bits) {
    now_ns = t;
    last_rx_ns = t;
    if (stopped) return;
    frame_history = ((frame_history >> 1) | (uint32_t(frame_bit & 1) << 15)) & 0xFFFF;
    report_bad_frame();
    // The frame-lane codes of DATA never hold six ones in a row, so a training pattern at any
    // bit offset means the engine has fallen back to training.
    if (rx_data && (frame_history == 0x00FD || frame_history == 0x80FD)) {
      reset_state("training seen in DATA");
      retrain_seen_ns = now_ns;
      return;
    }
    if (!rx_aligned) {
      if (frame_history == 0x00FD || frame_history == 0x80FD) {
        if (++align_count <= 3) info("%s receiver aligned to the engine's training", name());
        rx_aligned = true;
        bit_phase = 0;
        rx_ts_pos = 0;
        rx_ts2_count = frame_history == 0x80FD ? 1 : 0;
        rx_seen_ts2 = rx_ts2_count > 0;
        rx_code = rx_word = 0;
      }
      return;
    }
    if (bit_phase == 0) rx_beat_t0 = t - ui_now(t) / 2;
    rx_code |= uint32_t(frame_bit & 1) << bit_phase;
    for (int l = 0; l < lanes; l++) rx_word |= ((data_bits >> l) & 1u) << (4 * l + bit_phase);
    if (++bit_phase == 4) {
      uint32_t code = rx_code, word = rx_word;
      bit_phase = 0;
      rx_code = rx_word = 0;
      rx_beat(int(code), word);
    }
  }
};

Link* links[2] = {nullptr, nullptr};

// LATENCY AND RATE
struct Probe {
  std::unordered_map<uint64_t, double> ready_at;   // (ox, k) -> last bit of the command or data header
  std::vector<double> latencies;
  std::vector<double> latency_times;   // dispatch time of each latency sample
  std::vector<double> own_latencies;   // from the CCW's own frames alone
  std::unordered_map<uint32_t, double> chain_ready;   // per OX_ID, start of the last first dispatch
  std::vector<double> dispatch_times;
  double last_start = -1, last_dispatch = -1;   // the latest sample, for the path trace
  bool enabled = true;

  // Commands and dispatches of exchanges that a link loss ended, which the link-loss mix
  // leaves out of its rate. The dispatches of an open exchange wait here for its status.
  std::unordered_map<uint16_t, std::vector<double>> open_dispatches;
  std::vector<double> loss_commands, loss_dispatches;
};
Probe probe;

uint64_t probe_key(uint32_t ox, uint32_t k) { return (uint64_t(ox) << 16) | k; }

// LATENCY AFTER A LINK RETURNS
// Only CCWs whose command or data header left the pins after watch_from_ns are kept.
struct LatencyWatch {
  double from_ns = -1;
  long samples = 0, early = 0, over = 0;
  double worst = 0, worst_ready = 0;
  static constexpr double EARLY_NS = 14000.0;   // a sweep lasts 13.7 us

  void add(double ready, double dispatched) {
    if (from_ns < 0 || ready < from_ns) return;
    double latency = dispatched - ready;
    samples++;
    if (ready - from_ns < EARLY_NS) early++;
    if (latency > 2000.0) over++;
    if (latency > worst) worst = latency, worst_ready = ready;
  }
};
LatencyWatch watch;

// WAIT ANALYSIS
// A CCW also waits for every CCW queued ahead of it on its device. Its needed time is the
// latest IU arrival it depends on through its chain and its device, so dispatch less needed
// is the wait that the engine adds after the last IU it needed.
struct WaitAnalysis {
  struct Sample {
    uint16_t ox;
    int k, device, ahead;
    double own, start, needed, dispatched, gap, lag;
    long clocks;   // engine clocks since the device's previous record
  };
  static constexpr double CLOCK_NS = 1000.0 / 75.0;
  std::unordered_map<int, uint32_t> device_cycle;
  double least_lag = 1e300;   // pins less the record's engine cycle count
  std::unordered_map<uint32_t, double> chain_needed;
  std::unordered_map<int, double> device_needed;
  std::unordered_map<int, std::deque<double>> device_dispatches;   // the last 64 of each device
  std::vector<double> needed_latencies;                              // parallel to Probe::latencies
  std::vector<Sample> slow;                                           // rule latency over 2 us
  int log = -1;                                                       // +rate_wait_log prints each slow sample
};
WaitAnalysis waits;

void probe_dispatch(uint16_t ox, int k, int device, bool retry, uint32_t cycle, double t_first) {
  probe.dispatch_times.push_back(t_first);
  probe.open_dispatches[ox].push_back(t_first);
  auto& recent = waits.device_dispatches[device];
  double gap = recent.empty() ? -1.0 : t_first - recent.back();
  double lag = t_first - double(cycle) * WaitAnalysis::CLOCK_NS;
  waits.least_lag = std::min(waits.least_lag, lag);
  auto last_cycle = waits.device_cycle.find(device);
  long clocks = last_cycle == waits.device_cycle.end() ? -1 : long(uint32_t(cycle - last_cycle->second));
  waits.device_cycle[device] = cycle;
  auto it = probe.ready_at.find(probe_key(ox, uint32_t(k)));
  if (it != probe.ready_at.end()) {
    // A first dispatch cannot pass the CCW before it, so its wait starts no earlier than
    // that CCW's own start, and a channel that sends an earlier IU late is not counted.
    double start = it->second, needed = it->second;
    if (!retry) {
      double& chain = probe.chain_ready[ox];
      start = k == 0 ? start : std::max(start, chain);
      chain = start;
      double& chain_needed = waits.chain_needed[ox];
      needed = std::max(start, k == 0 ? 0.0 : chain_needed);
      double& device_needed = waits.device_needed[device];
      needed = std::max(needed, device_needed);
      chain_needed = needed;
      device_needed = needed;
    }
    probe.latencies.push_back(t_first - start);
    probe.last_start = start;
    probe.last_dispatch = t_first;
    probe.own_latencies.push_back(t_first - it->second);
    probe.latency_times.push_back(t_first);
    waits.needed_latencies.push_back(t_first - needed);
    watch.add(it->second, t_first);
    if (t_first - start > 2000.0) {
      int ahead = 0;
      for (double t : recent) ahead += t >= needed ? 1 : 0;
      waits.slow.push_back({ox, k, device, ahead, it->second, start, needed, t_first, gap, lag, clocks});
      if (waits.log < 0) waits.log = Verilated::commandArgsPlusMatch("rate_wait_log")[0] ? 1 : 0;
      if (waits.log)
        info("wait: OX_ID %04X k %d device %d, own %.1f rule %.1f needed %.1f ns, %d ahead, gap %.1f ns, %ld clocks, "
             "record to pins %.1f ns over the least so far", ox, k, device, t_first - it->second, t_first - start,
             t_first - needed, ahead, gap, clocks, lag - waits.least_lag);
    }
    probe.ready_at.erase(it);
  }
  recent.push_back(t_first);
  if (recent.size() > 64) recent.pop_front();
}

// CONTEXT ERRORS, CHANNEL SIDE
// Slot of every exchange as its FIRST command entered a slice, from the delivery tap.
std::unordered_map<uint16_t, int> delivered_rxid;
std::set<uint16_t> park_doomed;   // parked FIRST commands read with an uncorrectable error
bool context_outbound(const std::vector<uint32_t>& w, bool aborted);

// CHANNEL MODEL
struct Ccw {
  uint8_t command, flags;
  uint16_t count;
  uint32_t buffer, dh_buffer;
  bool dh() const { return flags & 0x04; }
  bool cc() const { return flags & 0x40; }
};

enum IuKind { K_FIRST, K_CMD, K_DH, K_RETRY, K_ABORT, K_OVER };

struct PoolIu {
  uint16_t ox;
  IuKind kind;
  int k;
  uint64_t serial;
};

struct Exchange {
  uint16_t ox = 0;
  int device = 0;
  std::vector<Ccw> ccws;
  int rxid = -1, window = -1, limit = -1;
  int next_k = 1;
  std::multiset<int> unsent;
  bool first_reported = false, doomed = false, maybe_silent = false;
  bool engine_took = false;   // the FIRST command was seen crossing fr_iu, so a status is owed
  bool held = false, aborted = false;
  bool back_ended = false;   // open at a back-end loss or opened during it, so never dispatched
  bool normal = false;       // opened once both links were up again after the losses of a test
  int abort_after = -1;
  int last_sent_k = 0;
  int retries = 0;
  double opened_ns = 0;
  std::vector<double> command_ns;   // first sends of its command IUs
  // Exchanges opened by a context-error test
  bool context_end = false;        // may end with ST_CONTEXT
  int dh_k = -1;
  int withhold = 0;                // 1: data header of dh_k, 2: every IU of CCW 1
  bool first_dh_sent = false;      // data header of CCW 0, sent once the RX_ID is known
  std::vector<PoolIu> withheld;
};

// BACK-END FALLS
// Every record a slice makes is kept in the slice's order, marked dead when the slice had seen a
// back-end fall that no loss op in W covered yet. Records at the pins keep each slice's order, so
// each is matched with the oldest record of its slice that has its fields.
struct MadeRecord {
  bool dispatch, retry, dead;
  int slot, k;
  uint16_t ox;
  double made_ns;
};

struct FallWatch {
  bool active = false;
  std::deque<MadeRecord> made[4];
  long records = 0, dead = 0, matched = 0, dead_sent = 0, lost_live = 0, lost_dead = 0;
  long front_losses = 0, back_losses = 0;
  std::map<uint16_t, int> loss_statuses;    // exchanges open at a link loss, statuses received since
  std::set<uint16_t> open_at_back_loss;     // FIRST command sent before a back-end loss, no status by then
  double normal_from_ns = -1;
  long normal_opened = 0, normal_good = 0;
  bool plant_done = false;

  // Every exchange whose FIRST command has left the pins is open at the loss, unless its status has come.
  void loss(bool front, const std::map<uint16_t, Exchange>& open) {
    if (!active) return;
    (front ? front_losses : back_losses)++;
    for (const auto& entry : open) {
      if (!entry.second.first_reported) continue;
      loss_statuses.emplace(entry.first, 0);
      if (!front) open_at_back_loss.insert(entry.first);
    }
  }
};
FallWatch falls;

class Channel : public Upper {
 public:
  // CONFIG
  int devices = 2048;
  int max_open = 4;
  long target = 0;
  int chain_min = 1, chain_max = 8;
  double p_dh = 0.25, p_abort = 0.0;
  bool all_dh = false, out_of_order = false, hot_spot = false, hold_new = false;
  int slice_only = -1;             // every device in this slice
  int slice_skip = -1;             // no device in this slice
  int device_fixed = -1;
  int device_span = 0;             // devices 0..span-1 when nonzero
  bool dh_buffer_differs = true;
  bool edge_order = false;         // lowest unsent CCW last, once the credit spans W from it
  int over_credit = 0;             // command IUs to send at k = L
  int duplicate_retry = 0;         // retried commands to send twice
  double pace_per_us = 0, tokens = 0, token_ns = 0;
  double hot_share = 0;            // share of exchanges on device 0, the rest uniform

  // ROUND TRIP
  // A credit or retry IU takes effect round_trip_ns after its first beat reached the pins,
  // which stands for the FC controller, the switch and the channel's own processing.
  struct Grant {
    double due;
    uint16_t ox;
    int type, field, low, rxid;
  };
  double round_trip_ns = 0;
  std::deque<Grant> grants;
  std::set<uint16_t> abort_on_grant;   // drain aborts that wait for the exchange's first credit
  long opened_per_slice[4] = {};
  long commands_sent = 0;   // first sends of FIRST and credited command IUs

  // STATE
  std::map<uint16_t, Exchange> open;
  std::unordered_map<int, std::deque<uint16_t>> first_order;
  std::deque<uint16_t> recent_endings;   // the last 64 statuses received
  std::set<uint16_t> second_ending;      // may still get a link-error status
  std::unordered_map<uint16_t, int> final_code;
  long second_endings = 0;
  std::deque<PoolIu> pool;
  std::unordered_map<int, PoolIu> tags;
  int next_tag = 1;
  uint64_t serial = 0;
  uint16_t next_ox = 0x100;
  long generated = 0, ended = 0, silent = 0, forgotten = 0;
  long statuses[16] = {};
  long credits = 0, retries = 0, aborts_sent = 0, ius_reported = 0, over_sent = 0, edge_full = 0;
  long duplicates_sent = 0;
  bool plant_done = false;
  uint16_t first_ox = 0x100;
  int first_rxid = -1;
  bool link_up = false;

  bool idle() const { return generated >= target && open.empty(); }

  int pick_device() {
    if (device_fixed >= 0) return device_fixed;
    if (hot_spot) return 0;
    if (hot_share > 0 && urand() < hot_share) return 0;
    if (slice_only >= 0) return irand(0, devices / 4 - 1) * 4 + slice_only;
    if (device_span > 0) return irand(0, device_span - 1);
    int device = irand(0, devices - 1);
    if (slice_skip >= 0 && (device & 3) == slice_skip) device ^= 1;
    return device;
  }

  void open_exchange() {
    Exchange x;
    while (open.count(next_ox) || next_ox == 0xFFFF) next_ox++;
    x.ox = next_ox++;
    falls.open_at_back_loss.erase(x.ox);
    x.device = pick_device();
    opened_per_slice[x.device & 3]++;
    int length = irand(chain_min, chain_max);
    for (int k = 0; k < length; k++) {
      Ccw c;
      c.command = uint8_t(irand(1, 255));
      c.flags = uint8_t(irand(0, 255) & 0xB8);   // CD, SLI, SKIP, PCI at random
      if (k + 1 < length) c.flags |= 0x40;
      // Channel never puts DH on the first CCW: a one-CCW exchange gets no credit IU, so its
      // data header could not carry the RX_ID.
      if (k > 0 && (all_dh || urand() < p_dh)) c.flags |= 0x04;
      c.count = uint16_t(irand(0, 65535));
      c.buffer = uint32_t(rng());
      c.dh_buffer = dh_buffer_differs ? uint32_t(rng()) : c.buffer;
      x.ccws.push_back(c);
    }
    if (length >= 2 && p_abort > 0 && urand() < p_abort) x.abort_after = irand(1, length - 1);
    x.held = hold_new;
    x.opened_ns = now_ns;
    open[x.ox] = x;
    push(x.ox, K_FIRST, 0);
    generated++;
  }

  void push(uint16_t ox, IuKind kind, int k) {
    auto found = open.find(ox);
    if (found == open.end()) {
      pool.push_back({ox, kind, k, serial++});
      return;
    }
    Exchange& x = found->second;
    bool hold = ((x.withhold & 1) && kind == K_DH && k == x.dh_k) || ((x.withhold & 2) && (kind == K_CMD || kind == K_DH) && k == 1);
    PoolIu iu{ox, kind, k, serial++};
    if (hold) x.withheld.push_back(iu);
    else pool.push_back(iu);
    if (kind == K_CMD || kind == K_DH) x.unsent.insert(k);
  }

  // An exchange of a context-error test, opened at once whatever max_open says: a chain on one
  // device with DH on CCW dh_k only, optionally holding back IUs until released.
  uint16_t special(int device, int length, int dh_k, int withhold, bool held) {
    Exchange x;
    while (open.count(next_ox) || next_ox == 0xFFFF) next_ox++;
    x.ox = next_ox++;
    x.device = device;
    opened_per_slice[x.device & 3]++;
    for (int k = 0; k < length; k++) {
      Ccw c;
      c.command = uint8_t(irand(1, 255));
      c.flags = uint8_t(irand(0, 255) & 0xB8);
      if (k + 1 < length) c.flags |= 0x40;
      if (k == dh_k) c.flags |= 0x04;
      c.count = uint16_t(irand(0, 65535));
      c.buffer = uint32_t(rng());
      c.dh_buffer = dh_buffer_differs ? uint32_t(rng()) : c.buffer;
      x.ccws.push_back(c);
    }
    x.dh_k = dh_k;
    x.withhold = withhold;
    x.held = held;
    x.opened_ns = now_ns;
    open[x.ox] = x;
    push(x.ox, K_FIRST, 0);
    generated++;
    target++;
    return x.ox;
  }

  void release_one(uint16_t ox) {
    auto it = open.find(ox);
    if (it == open.end()) return;
    Exchange& x = it->second;
    x.withhold = 0;
    x.held = false;
    for (auto i = x.withheld.rbegin(); i != x.withheld.rend(); ++i) pool.push_front(*i);
    x.withheld.clear();
    refill(x);
  }

  void refill(Exchange& x) {
    if (x.held || x.doomed || x.aborted || x.limit < 0) return;
    int n = int(x.ccws.size());
    if (x.ccws[0].dh() && !x.first_dh_sent && x.rxid >= 0) {
      x.first_dh_sent = true;
      push(x.ox, K_DH, 0);
    }
    while (x.next_k < n && x.next_k < x.limit) {
      int lowest = x.unsent.empty() ? x.next_k : *x.unsent.begin();
      if (x.next_k >= lowest + WINDOW) break;
      push(x.ox, K_CMD, x.next_k);
      if (x.ccws[size_t(x.next_k)].dh()) push(x.ox, K_DH, x.next_k);
      x.next_k++;
    }
  }

  std::vector<uint8_t> build(const Exchange& x, const PoolIu& iu) {
    std::vector<uint32_t> w;
    const Ccw& c = x.ccws[size_t(iu.k)];
    uint32_t rxid = x.rxid < 0 ? 0xFFFFu : uint32_t(x.rxid);
    uint32_t window = x.window < 0 ? 0 : uint32_t(x.window) & 0x1F;
    switch (iu.kind) {
      case K_FIRST:
      case K_CMD:
      case K_RETRY:
      case K_OVER: {
        w.assign(10, 0);
        uint32_t flags = iu.kind == K_FIRST ? 1u : iu.kind == K_RETRY ? 2u : 0u;
        uint32_t ccw_flags = c.flags;
        uint32_t buffer = c.buffer;
        if (iu.kind == K_RETRY) {
          ccw_flags &= ~0x04u;
          if (c.dh()) buffer = c.dh_buffer;
        }
        // The copy over the credit differs from the legal one, so a record made from it fails
        // the model's checks of words 2 and 3.
        uint32_t command = c.command;
        if (iu.kind == K_OVER) {
          command ^= 0x80u;
          buffer = ~buffer;
        }
        bool credited = iu.kind == K_CMD || iu.kind == K_OVER;
        w[0] = uint32_t(IU_CMD) << 28 | flags << 24 | uint32_t(iu.k) << 8 | (credited ? window : 0);
        w[1] = uint32_t(x.ox) << 16 | (iu.kind == K_FIRST ? 0xFFFFu : rxid);
        w[2] = uint32_t(x.device) << 16;
        w[3] = command << 24 | ccw_flags << 16 | c.count;
        w[4] = buffer;
        break;
      }
      case K_DH:
        // The data header of CCW 0 carries window 0, as the channel may send it before the window
        w.assign(2, 0);
        w[0] = uint32_t(IU_DATAHDR) << 28 | (iu.k == 0 ? 0u : window) << 23 | (rxid & 0xFFF) << 11 | (uint32_t(iu.k) & 0x7FF);
        w[1] = c.dh_buffer;
        break;
      case K_ABORT:
        w.assign(2, 0);
        w[0] = uint32_t(IU_CONTROL) << 28 | uint32_t(CTL_ABORT) << 24 | uint32_t(x.last_sent_k) << 8 | window;
        w[1] = uint32_t(x.ox) << 16 | rxid;
        break;
    }
    return to_bytes(w, w.size() * 4);
  }

  // Command IUs may be paced to a set rate, leaving data headers, retries and aborts free.
  bool paced_out(const PoolIu& iu) {
    if (pace_per_us <= 0 || (iu.kind != K_FIRST && iu.kind != K_CMD)) return false;
    tokens = std::min(4.0, tokens + (now_ns - token_ns) * pace_per_us / 1000.0);
    token_ns = now_ns;
    if (tokens < 1.0) return true;
    tokens -= 1.0;
    return false;
  }

  // In edge order the lowest unsent CCW k of an exchange is held back until every other CCW
  // below L has been sent and L has reached k + W. The classifier then holds W - 1 CCWs when k
  // arrives, so all W reorder-buffer positions of the window are in use at once.
  bool held_back(const Exchange& x, const PoolIu& iu) const {
    if (!edge_order || (iu.kind != K_CMD && iu.kind != K_DH) || x.unsent.empty()) return false;
    int lowest = *x.unsent.begin();
    return iu.k == lowest && !at_edge(x);
  }

  bool at_edge(const Exchange& x) const {
    if (x.unsent.empty() || x.limit < 0) return false;
    int lowest = *x.unsent.begin();
    bool rest_sent = x.next_k >= std::min(x.limit, int(x.ccws.size())) && x.unsent.count(lowest) == x.unsent.size();
    return rest_sent && x.limit >= lowest + WINDOW;
  }

  // The engine's L cannot move while the channel holds back CCW L - W, so a command for k = L
  // sent at that point must be dropped.
  bool over_iu(std::vector<uint8_t>& payload, int& tag) {
    if (over_sent >= over_credit) return false;
    for (auto& entry : open) {
      Exchange& x = entry.second;
      if (x.held || x.doomed || x.aborted || !at_edge(x) || x.limit >= int(x.ccws.size())) continue;
      PoolIu iu{x.ox, K_OVER, x.limit, serial++};
      payload = build(x, iu);
      tag = next_tag++;
      tags[tag] = iu;
      over_sent++;
      info("channel: OX_ID %04X command for k %d sent over the credit L %d", x.ox, iu.k, x.limit);
      return true;
    }
    return false;
  }

  bool next_iu(std::vector<uint8_t>& payload, int& tag) override {
    release_grants();
    while (open.size() < size_t(max_open) && generated < target) open_exchange();
    if (over_iu(payload, tag)) return true;
    while (!pool.empty()) {
      size_t index = 0;
      if (edge_order) {
        std::vector<size_t> free;
        for (size_t i = 0; i < pool.size() && free.size() < 48; i++) {
          auto it = open.find(pool[i].ox);
          if (it == open.end() || !held_back(it->second, pool[i])) free.push_back(i);
        }
        if (free.empty()) return false;
        index = free[size_t(irand(0, int(free.size()) - 1))];
      } else if (out_of_order) {
        index = size_t(irand(0, int(std::min<size_t>(pool.size(), 48)) - 1));
      }
      if (paced_out(pool[index])) return false;
      PoolIu iu = pool[index];
      pool.erase(pool.begin() + long(index));
      auto it = open.find(iu.ox);
      if (it == open.end()) continue;
      Exchange& x = it->second;
      if (edge_order && iu.kind == K_CMD && at_edge(x) && iu.k == *x.unsent.begin() && iu.k + WINDOW <= int(x.ccws.size()))
        edge_full++;
      if (iu.kind == K_CMD || iu.kind == K_DH) {
        auto u = x.unsent.find(iu.k);
        if (u != x.unsent.end()) x.unsent.erase(u);
      }
      if (x.doomed) continue;
      if (x.aborted && iu.kind != K_ABORT) continue;
      payload = build(x, iu);
      tag = next_tag++;
      tags[tag] = iu;
      if (iu.kind == K_CMD) x.last_sent_k = std::max(x.last_sent_k, iu.k);
      if (iu.kind == K_CMD || iu.kind == K_FIRST) {
        commands_sent++;
        x.command_ns.push_back(now_ns);
      }
      if (iu.kind == K_ABORT) aborts_sent++;
      if (iu.kind == K_CMD && x.abort_after >= 0 && iu.k >= x.abort_after && !x.aborted) {
        x.aborted = true;
        push(x.ox, K_ABORT, 0);
      }
      refill(x);
      return true;
    }
    return false;
  }

  void reported(int tag, const std::vector<uint8_t>& payload) override {
    auto it = tags.find(tag);
    if (it == tags.end()) return;
    std::vector<uint32_t> words = to_words(payload);
    if (trace) info("channel sends%s", hex_words(words).c_str());
    int rc = fm_channel_iu(model_handle, words.data(), int(payload.size()));
    model_check(rc, "an inbound IU");
    ius_reported++;
    if (delivery_tap_present && (it->second.kind == K_FIRST || it->second.kind == K_CMD))
      command_arrival[(uint64_t(it->second.ox) << 16) | uint32_t(it->second.k)] = ++command_arrivals;
    auto x = open.find(it->second.ox);
    if (x != open.end() && it->second.kind == K_FIRST) {
      x->second.first_reported = true;
      if (back_down) x->second.back_ended = true;
      if (falls.active && falls.normal_from_ns >= 0 && now_ns >= falls.normal_from_ns) {
        x->second.normal = true;
        falls.normal_opened++;
      }
      if (plant == "order") first_order[x->second.device].push_front(x->second.ox);
      else first_order[x->second.device].push_back(x->second.ox);
    }
  }

  // First dispatches of one device follow the arrival order of the FIRST commands, because
  // every device queue is a FIFO and a new exchange never overtakes a parked one. An earlier
  // exchange may be skipped only if it can no longer dispatch its first CCW.
  void first_dispatch(int device, uint16_t ox) {
    auto found = first_order.find(device);
    if (found == first_order.end()) return;
    std::deque<uint16_t>& order = found->second;
    if (std::find(order.begin(), order.end(), ox) == order.end()) return;
    while (!order.empty() && order.front() != ox) {
      uint16_t earlier = order.front();
      order.pop_front();
      auto x = open.find(earlier);
      if (x != open.end() && !x->second.doomed && !x->second.aborted && !x->second.back_ended && !x->second.context_end)
        fail("channel: first CCW of OX_ID %04X dispatched ahead of OX_ID %04X, which arrived earlier on device %d", ox,
             earlier, device);
    }
    if (!order.empty()) order.pop_front();
  }

  void copy_end(int tag, double t) override {
    auto it = tags.find(tag);
    if (it == tags.end()) return;
    const PoolIu& iu = it->second;
    if (iu.kind == K_ABORT || iu.kind == K_OVER) return;
    uint64_t key = probe_key(iu.ox, uint32_t(iu.k));
    double& ready = probe.ready_at[key];
    if (iu.kind == K_DH) ready = std::max(ready, t);
    else if (iu.kind == K_RETRY) ready = t;
    else ready = std::max(ready, t);
  }

  bool first_command(int tag) override {
    auto it = tags.find(tag);
    return it != tags.end() && it->second.kind == K_FIRST;
  }

  void dropped(int tag, bool was_reported) override {
    auto it = tags.find(tag);
    if (it == tags.end()) return;
    auto x = open.find(it->second.ox);
    if (x != open.end() && it->second.kind == K_FIRST && was_reported) x->second.maybe_silent = true;
  }

  bool room() override { return true; }

  void link_change(bool up) override {
    link_up = up;
    model_link(0, up);
    if (up) return;
    falls.loss(true, open);
    grants.clear();
    abort_on_grant.clear();
    second_ending.insert(recent_endings.begin(), recent_endings.end());
    recent_endings.clear();
    pool.clear();
    for (auto it = open.begin(); it != open.end();) {
      Exchange& x = it->second;
      x.unsent.clear();
      if (!x.first_reported) {
        // The engine never saw this exchange, so it owes nothing for it.
        probe.loss_commands.insert(probe.loss_commands.end(), x.command_ns.begin(), x.command_ns.end());
        probe.open_dispatches.erase(x.ox);
        it = open.erase(it);
        generated--;
        continue;
      }
      x.doomed = true;
      ++it;
    }
  }

  // The engine ends every exchange open at a back-end loss and every one opened while the link
  // is down, and their link errors come after the return, behind new traffic.
  bool back_down = false;
  void back_link(bool up) {
    back_down = !up;
    if (up) return;
    for (auto& entry : open) entry.second.back_ended = true;
    falls.loss(false, open);
  }

  void forget_all() {
    grants.clear();
    abort_on_grant.clear();
    first_order.clear();
    forgotten += long(open.size());
    ended += long(open.size());
    open.clear();
    pool.clear();
  }

  void release_held() {
    for (auto& entry : open) {
      entry.second.held = false;
      refill(entry.second);
    }
  }

  void delivered(const std::vector<uint8_t>& payload, double t_first) override {
    std::vector<uint32_t> w = to_words(payload);
    w.resize(4, 0);
    if (plant == "outbound" && !plant_done && (w[0] >> 28) == IU_STATUS) {
      w[2] ^= 0x100;
      plant_done = true;
    }
    if ((plant == "sense" || plant == "code" || plant == "k") && !plant_done && (w[0] >> 28) == IU_STATUS &&
        ((w[0] >> 24) & 0xF) == ST_CONTEXT) {
      if (plant == "sense") w[2] ^= 0x10;
      else if (plant == "k") w[0] ^= 1u << 8;
      else w[0] = (w[0] & ~0x0F000000u) | uint32_t(ST_ABORTED) << 24, w[2] = 0;
      info("testbench: planted fault, the first ST_CONTEXT status shown with %s",
           plant == "sense" ? "another sense" : plant == "k" ? "k one higher or lower" : "ST_ABORTED");
      plant_done = true;
    }
    if (trace) info("channel receives%s", hex_words(w).c_str());
    {
      auto sender = open.find(uint16_t(w[1] >> 16));
      bool aborted = sender != open.end() && sender->second.aborted;
      if (context_outbound(w, aborted)) model_check(fm_channel_outbound(model_handle, w.data(), int(payload.size())), "an outbound IU");
    }
    int type = int(w[0] >> 28);
    int code = int(w[0] >> 24) & 0xF;
    int field = int(w[0] >> 8) & 0xFFFF;
    if (type == IU_STATUS) trace_event(5, w[1], uint32_t(field));
    int low = int(w[0] & 0xFF);
    uint16_t ox = uint16_t(w[1] >> 16);
    int rxid = int(w[1] & 0xFFFF);
    auto it = open.find(ox);
    if (it == open.end()) {
      // A status still unacknowledged at a front loss is sent again as a link error.
      auto again = second_ending.find(ox);
      if (type == IU_STATUS && code == ST_LINK_ERROR && again != second_ending.end()) {
        second_ending.erase(again);
        statuses[code]++;
        second_endings++;
        falls_status(ox, code, false);
        return;
      }
      fail("channel: outbound IU type %X for OX_ID %04X, which is not open", type, ox);
      return;
    }
    Exchange& x = it->second;
    if (rxid != 0xFFFF && x.rxid >= 0 && rxid != x.rxid) fail("channel: OX_ID %04X got RX_ID %04X, earlier %04X", ox, rxid, x.rxid);
    if (ox == first_ox && rxid != 0xFFFF) first_rxid = rxid;
    switch (type) {
      case IU_CREDIT:
        credits++;
        if (payload.size() != 8) fail("channel: credit IU of %zu bytes", payload.size());
        if (x.doomed) break;
        grant({t_first + round_trip_ns, ox, type, field, low, rxid});
        break;
      case IU_RETRY:
        retries++;
        if (payload.size() != 8) fail("channel: retry IU of %zu bytes", payload.size());
        if (x.doomed || x.aborted) break;
        if (field >= int(x.ccws.size())) {
          fail("channel: retry of CCW %d, chain has %zu", field, x.ccws.size());
          break;
        }
        grant({t_first + round_trip_ns, ox, type, field, low, rxid});
        break;
      case IU_STATUS: {
        if (payload.size() != 16) fail("channel: status IU of %zu bytes", payload.size());
        statuses[code]++;
        int device = int(w[3] >> 16);
        if (device != x.device) fail("channel: status for OX_ID %04X names device %d, exchange is on %d", ox, device, x.device);
        if (code == ST_BUSY && rxid != 0xFFFF) fail("channel: busy status with RX_ID %04X", rxid);
        if (code == ST_LINK_ERROR) {
          auto& sent = probe.open_dispatches[ox];
          probe.loss_commands.insert(probe.loss_commands.end(), x.command_ns.begin(), x.command_ns.end());
          probe.loss_dispatches.insert(probe.loss_dispatches.end(), sent.begin(), sent.end());
        }
        probe.open_dispatches.erase(ox);
        final_code[ox] = code;
        falls_status(ox, code, x.normal);
        open.erase(it);
        ended++;
        recent_endings.push_back(ox);
        if (recent_endings.size() > 64) recent_endings.pop_front();
        break;
      }
      default:
        fail("channel: outbound IU of unknown type %X", type);
    }
  }

  // Statuses of the exchanges open at a link loss, and of those opened with both links up again
  void falls_status(uint16_t ox, int code, bool normal) {
    if (!falls.active) return;
    auto tally = falls.loss_statuses.find(ox);
    if (tally != falls.loss_statuses.end()) {
      tally->second++;
      // The planted fault counts the first of these statuses twice.
      if (plant == "falls_tally" && !falls.plant_done) {
        tally->second++;
        falls.plant_done = true;
        info("testbench: planted fault, the status of OX_ID %04X counted twice", ox);
      }
    }
    if (!normal) return;
    if (code == ST_GOOD) falls.normal_good++;
    else fail("channel: OX_ID %04X, opened with both links up after the losses, ended with status %X", ox, code);
  }

  // GRANTS AFTER THE ROUND TRIP
  void grant(const Grant& g) {
    if (round_trip_ns > 0 && g.due > now_ns) grants.push_back(g);
    else apply_grant(g);
  }

  void release_grants() {
    while (!grants.empty() && grants.front().due <= now_ns) {
      Grant g = grants.front();
      grants.pop_front();
      apply_grant(g);
    }
  }

  void apply_grant(const Grant& g) {
    auto it = open.find(g.ox);
    if (it == open.end()) return;
    Exchange& x = it->second;
    if (x.doomed) return;
    if (g.type == IU_RETRY) {
      if (x.aborted) return;
      x.rxid = g.rxid;
      x.retries++;
      pool.push_front({g.ox, K_RETRY, g.field, serial++});
      if (duplicate_retry > 0) {
        duplicate_retry--;
        duplicates_sent++;
        pool.push_front({g.ox, K_RETRY, g.field, serial++});
      }
      return;
    }
    x.rxid = g.rxid;
    if (x.window >= 0 && x.window != g.low) fail("channel: OX_ID %04X window changed from %d to %d", g.ox, x.window, g.low);
    x.window = g.low;
    x.limit = std::max(x.limit, g.field);
    if (abort_on_grant.erase(g.ox)) {
      abort_now(x);
      return;
    }
    refill(x);
  }

  // Ends the sending of an exchange with a control abort, once the engine has named its
  // RX_ID and window, so that long chains need not run to their end in a drain.
  void abort_now(Exchange& x) {
    if (x.aborted || x.doomed) return;
    x.aborted = true;
    x.unsent.clear();
    push(x.ox, K_ABORT, 0);
  }

  void abort_open() {
    for (auto& entry : open) {
      Exchange& x = entry.second;
      if (x.aborted || x.doomed || x.ccws.size() < 2 || x.next_k >= int(x.ccws.size())) continue;
      if (x.limit < 0) abort_on_grant.insert(x.ox);
      else abort_now(x);
    }
  }

  void finish_checks() {
    long missing = 0;
    for (auto& entry : open) {
      const Exchange& x = entry.second;
      if (front_tap_present ? !fm_status_owed(model_handle, x.ox) : x.maybe_silent && !x.engine_took) {
        silent++;
        continue;
      }
      if (++missing <= 5)
        fail("channel: OX_ID %04X (device %d, %zu CCWs, RX_ID %04X, L %d) never got its status", x.ox, x.device,
             x.ccws.size(), x.rxid & 0xFFFF, x.limit);
    }
    if (missing > 5) fail("channel: %ld more exchanges never got their status", missing - 5);
  }
};

Channel* channel = nullptr;

// Records of the slice skipped by a match were lost with the link or dropped by the slice.
void falls_record_at_pins(const std::vector<uint32_t>& w) {
  if (!falls.active) return;
  int slice = int(w[0] >> 10) & 3;
  bool dispatch = (w[0] >> 28) == uint32_t(REC_DISPATCH);
  bool retry = (w[0] >> 24) & 1;
  int slot = int(w[0] & 0x3FF);
  int k = int(w[1] & 0xFFFF);
  uint16_t ox = uint16_t(w[4] >> 16);
  std::deque<MadeRecord>& made = falls.made[slice];
  size_t i = 0;
  while (i < made.size() && !(made[i].dispatch == dispatch && made[i].slot == slot && made[i].ox == ox &&
                              (!dispatch || (made[i].k == k && made[i].retry == retry))))
    i++;
  const char* kind = dispatch ? "dispatch" : "abort";
  if (i == made.size()) {
    fail("back-end: %s record of slot %03X OX_ID %04X k %d at the pins is not one that slice %d made", kind, slot, ox, k, slice);
    return;
  }
  for (size_t j = 0; j < i; j++) (made[j].dead ? falls.lost_dead : falls.lost_live)++;
  MadeRecord record = made[i];
  made.erase(made.begin(), made.begin() + long(i) + 1);
  falls.matched++;
  if (record.dead) {
    falls.dead_sent++;
    fail("back-end: %s record of slot %03X OX_ID %04X k %d reached the pins, made by slice %d at %.1f ns after a back-end "
         "fall that no loss op in W covered", kind, slot, ox, k, slice, record.made_ns);
  }
}

// BACK-END MODEL
struct Record {
  uint32_t w[8];
  int slot, device, k;
  bool retry;
  bool slow;
  bool aborted = false;
  uint16_t ox;
  double ready_ns;
};

struct DeviceQueue {
  std::deque<Record> queue;
  double busy_until = 0;
  bool held = false;
  uint32_t hold_key = 0;
  int hold_k = -1;
};

class Backend : public Upper {
 public:
  // CONFIG
  double service_min_ns = 100, service_max_ns = 600, gap_ns = 10;
  double p_retry = 0, p_error = 0;
  size_t xoff_level = 1u << 20;
  bool tape = false;
  bool freeze_completions = false;
  bool xoff_hold = false;          // XOFF sent whatever the queue, frames still taken
  double slow_service_ns = 0;      // when nonzero, every record waits this long
  double slow_done_ns = -1;

  // STATE
  std::unordered_map<int, DeviceQueue> devices;
  std::set<int> active;
  std::map<uint32_t, int> holds;      // (slot, ox) -> k of a retry hold, -1 for an error hold
  std::deque<std::vector<uint32_t>> outgoing;
  std::unordered_map<int, std::vector<uint32_t>> tags;
  int next_tag = 1;
  size_t queued = 0;
  long records = 0, dispatches = 0, abort_records = 0, completions = 0, cs_count[4] = {};
  bool link_up = false;

  // Per exchange: records here or completions not yet at the engine, and the highest CCW
  // whose CS_OK completion has reached the engine.
  std::unordered_map<uint16_t, int> in_flight;
  std::unordered_map<uint16_t, int> ok_k;
  std::deque<uint16_t> outgoing_ox;
  std::unordered_map<int, uint16_t> tag_ox;

  static uint32_t key(int slot, uint16_t ox) { return uint32_t(slot) << 16 | ox; }

  void complete(const Record& r, int status) {
    std::vector<uint32_t> c(3, 0);
    c[0] = uint32_t(CPL_TYPE) << 28 | uint32_t(status) << 24 | (uint32_t(r.slot) & 0xFFF);
    c[1] = uint32_t(r.device) << 16 | (uint32_t(r.k) & 0xFFFF);
    c[2] = status == CS_ERROR ? (uint32_t(rng()) | 1u) : 0u;
    model_backend_execute(c);
    outgoing.push_back(c);
    outgoing_ox.push_back(r.ox);
    cs_count[status]++;
    completions++;
  }

  bool plant_hold_done = false;

  // The planted fault lifts every hold until one held record has run.
  bool held(const DeviceQueue& dq, const Record& r) const {
    if (r.aborted) return false;
    if (plant == "hold" && !plant_hold_done) return false;
    return holding(dq, r);
  }

  bool holding(const DeviceQueue& dq, const Record& r) const {
    uint32_t k = key(r.slot, r.ox);
    if (tape && dq.held) return !(r.retry && dq.hold_key == k && dq.hold_k == r.k);
    auto h = holds.find(k);
    if (h == holds.end()) return false;
    return !(h->second >= 0 && r.retry && r.k == h->second);
  }

  void execute(DeviceQueue& dq, size_t index) {
    Record r = dq.queue[index];
    if (plant == "hold" && !plant_hold_done && !r.aborted && holding(dq, r)) {
      plant_hold_done = true;
      info("testbench: planted fault, the back-end runs a held record (slot %03X k %d)", r.slot, r.k);
    }
    dq.queue.erase(dq.queue.begin() + long(index));
    queued--;
    uint32_t k = key(r.slot, r.ox);
    if (r.slow) slow_done_ns = now_ns;
    if (r.aborted) {
      complete(r, CS_ABORTED);
      return;
    }
    if (r.retry) {
      if (tape && dq.held && dq.hold_key == k) dq.held = false;
      holds.erase(k);
    }
    int status = CS_OK;
    double roll = urand();
    bool hold_active = (tape && dq.held) || holds.count(k);
    if (!hold_active && roll < p_retry) {
      if (!r.retry) status = CS_RETRY;
    } else if (!hold_active && roll < p_retry + p_error) {
      status = CS_ERROR;
    }
    if (status == CS_RETRY) {
      if (tape) {
        dq.held = true;
        dq.hold_key = k;
        dq.hold_k = r.k;
      } else {
        holds[k] = r.k;
      }
    }
    // An error holds the exchange's later CCWs (tape: the device's) until the abort record.
    if (status == CS_ERROR && tape) {
      dq.held = true;
      dq.hold_key = k;
      dq.hold_k = -1;
    } else if (status == CS_ERROR) {
      holds[k] = -1;
    }
    complete(r, status);
  }

  void service() {
    if (freeze_completions) return;
    for (auto it = active.begin(); it != active.end();) {
      DeviceQueue& dq = devices[*it];
      if (dq.queue.empty()) {
        it = active.erase(it);
        continue;
      }
      if (dq.busy_until <= now_ns) {
        for (size_t i = 0; i < dq.queue.size(); i++) {
          if (held(dq, dq.queue[i])) continue;
          if (dq.queue[i].ready_ns <= now_ns) {
            execute(dq, i);
            dq.busy_until = now_ns + gap_ns;
          }
          break;
        }
      }
      ++it;
    }
  }

  void abort_exchange(int slot, int device, uint16_t ox) {
    uint32_t k = key(slot, ox);
    DeviceQueue& dq = devices[device];
    for (size_t i = 0; i < dq.queue.size();) {
      if (key(dq.queue[i].slot, dq.queue[i].ox) == k && dq.queue[i].slow) {
        // A slow record is completed as aborted only when its own service time is up, so its
        // completion arrives long after the exchange has ended.
        dq.queue[i].aborted = true;
        i++;
      } else if (key(dq.queue[i].slot, dq.queue[i].ox) == k) {
        complete(dq.queue[i], CS_ABORTED);
        dq.queue.erase(dq.queue.begin() + long(i));
        queued--;
      } else {
        i++;
      }
    }
    holds.erase(k);
    if (dq.held && dq.hold_key == k) dq.held = false;
  }

  void delivered(const std::vector<uint8_t>& payload, double t_first) override {
    std::vector<uint32_t> w = to_words(payload);
    w.resize(8, 0);
    records++;
    if (plant == "record" && records == 12) w[5] ^= 1;
    if (trace) info("back-end receives%s", hex_words(w).c_str());
    int rc = fm_backend_dispatch(model_handle, w.data());
    model_check(rc, "a back-end record");
    Record r;
    std::copy(w.begin(), w.end(), r.w);
    int type = int(w[0] >> 28);
    r.retry = (w[0] >> 24) & 1;
    r.slot = int(w[0] & 0xFFF);
    r.device = int(w[1] >> 16);
    r.k = int(w[1] & 0xFFFF);
    r.ox = uint16_t(w[4] >> 16);
    falls_record_at_pins(w);
    if (type == REC_ABORT) {
      abort_records++;
      abort_exchange(r.slot, r.device, r.ox);
      return;
    }
    if (type != REC_DISPATCH) {
      fail("back-end: record of unknown type %X", type);
      return;
    }
    dispatches++;
    in_flight[r.ox]++;
    if (falls.active && falls.open_at_back_loss.count(r.ox))
      fail("back-end: dispatch of OX_ID %04X k %d, which was open at a back-end loss", r.ox, r.k);
    if (park_doomed.count(r.ox))
      fail("back-end: record of OX_ID %04X k %d, whose FIRST command had to end in the park with ST_CONTEXT", r.ox, r.k);
    trace_event(3, w[0], w[1]);
    if (r.retry && trace_seen.active) trace_seen.retried++;
    if (!r.retry && r.k == 0) channel->first_dispatch(r.device, r.ox);
    if (probe.enabled) probe_dispatch(r.ox, r.k, r.device, r.retry, w[7], t_first);
    double service = slow_service_ns > 0 ? slow_service_ns : service_min_ns + urand() * (service_max_ns - service_min_ns);
    r.ready_ns = now_ns + service;
    r.slow = slow_service_ns > 0;
    DeviceQueue& dq = devices[r.device];
    dq.queue.push_back(r);
    queued++;
    active.insert(r.device);
  }

  bool next_iu(std::vector<uint8_t>& payload, int& tag) override {
    service();
    if (outgoing.empty()) return false;
    tag = next_tag++;
    tags[tag] = outgoing.front();
    tag_ox[tag] = outgoing_ox.front();
    payload = to_bytes(outgoing.front(), 12);
    outgoing.pop_front();
    outgoing_ox.pop_front();
    return true;
  }

  void reported(int tag, const std::vector<uint8_t>&) override {
    auto it = tags.find(tag);
    if (it == tags.end()) return;
    if (trace) info("back-end sends%s", hex_words(it->second).c_str());
    int rc = fm_backend_completion(model_handle, it->second.data());
    model_check(rc, "a completion");
    trace_event(4, it->second[0], it->second[1]);
    auto owner = tag_ox.find(tag);
    if (owner != tag_ox.end()) {
      int& count = in_flight[owner->second];
      if (count > 0) count--;
      if (((it->second[0] >> 24) & 0xF) == uint32_t(CS_OK)) {
        auto found = ok_k.find(owner->second);
        int k = int(it->second[1] & 0xFFFF);
        if (found == ok_k.end() || found->second < k) ok_k[owner->second] = k;
      }
      tag_ox.erase(owner);
    }
    tags.erase(it);
  }

  // Records held behind a CS_RETRY or CS_ERROR are not counted toward XOFF, because the
  // re-sent CCW or the abort record that releases them must still cross the link.
  size_t held_count() const {
    if (queued < xoff_level) return 0;
    size_t count = 0;
    for (int device : active) {
      auto it = devices.find(device);
      if (it == devices.end()) continue;
      for (const Record& r : it->second.queue) count += held(it->second, r) ? 1 : 0;
    }
    return count;
  }
  bool room() override { return !xoff_hold && queued - held_count() < xoff_level; }
  bool accept_room() override { return queued - held_count() < xoff_level + 16; }

  void link_change(bool up) override {
    link_up = up;
    model_link(1, up);
    if (channel) channel->back_link(up);
    if (up) return;
    // Every record at the back-end is gone, and so is every completion not yet sent.
    devices.clear();
    active.clear();
    holds.clear();
    outgoing.clear();
    outgoing_ox.clear();
    in_flight.clear();
    queued = 0;
  }

  size_t pending() const { return queued + outgoing.size(); }
};

Backend* backend = nullptr;

// EXCHANGES OPEN AT A FAR-END RESET
std::set<uint16_t> open_at_stop[2];

// An exchange whose FIRST command never reached the engine is owed no status.
void stop_snapshot(int link) {
  open_at_stop[link].clear();
  for (auto& entry : channel->open) {
    const Exchange& x = entry.second;
    bool silent = front_tap_present ? !fm_status_owed(model_handle, x.ox) : x.maybe_silent && !x.engine_took;
    if (!silent) open_at_stop[link].insert(entry.first);
  }
}

void engine_reset_switch() {
  if (!engine_reset_armed || links[0]->up_state || links[1]->up_state) return;
  engine_reset_armed = false;
  engine_epoch++;
  info("testbench: both links down after the engine reset, %zu open exchanges forgotten", channel->open.size());
  channel->forget_all();
  model_handle = model_open();
  model_refusals = 0;
  if (model_handle < 0) fail("reference model: fm_create returned %d", model_handle);
  model_up[0] = model_up[1] = true;
  model_link(0, false);
  model_link(1, false);
}

// CONTEXT ERRORS
// The model is told of a planted uncorrectable word when the slice finds it, or when the
// classifier or park word is planted, and of the end of a slice recovery. It then allows
// ST_CONTEXT to every exchange that the error may reach. The testbench holds each ST_CONTEXT to
// the narrower set that it knows at the detection clock: only exchanges admitted to the slice
// and still open then, every exchange that waits on the test among them, with the exact k of
// its last CS_OK completion, and slot s no sooner than s + 1 engine clocks after detection.
struct ContextError {
  bool armed = false;
  bool slice_wide = false;
  bool park = false;
  int slice = -1;
  uint32_t sense = 0;
  double armed_ns = -1;
  std::set<uint16_t> candidates;   // may end with ST_CONTEXT
  std::set<uint16_t> required;     // cannot end otherwise
  std::map<uint16_t, int> exact_k;
  std::set<uint16_t> seen;
};
ContextError context;
long context_unexpected = 0;
std::set<uint16_t> context_targets;

void context_candidate(Exchange& x) {
  context.candidates.insert(x.ox);
  x.context_end = true;
}

int exchange_rxid(const Exchange& x) {
  auto found = delivered_rxid.find(x.ox);
  return found != delivered_rxid.end() ? found->second : x.rxid;
}

// Exchanges that are waiting on the testbench cannot end on their own, so their status is
// ST_CONTEXT, with the k of their last CS_OK completion when nothing of them is at the back-end.
void context_require(const Exchange& x, bool always = false) {
  if (!always && !x.held && x.withheld.empty()) return;
  context.required.insert(x.ox);
  auto flight = backend->in_flight.find(x.ox);
  if (flight != backend->in_flight.end() && flight->second > 0) return;
  auto ok = backend->ok_k.find(x.ox);
  context.exact_k[x.ox] = ok == backend->ok_k.end() ? 0 : ok->second;
}

bool context_outbound(const std::vector<uint32_t>& w, bool aborted) {
  uint16_t ox = uint16_t(w[1] >> 16);
  bool doomed = park_doomed.count(ox) != 0;
  if ((w[0] >> 28) != uint32_t(IU_STATUS)) {
    if (doomed) fail("channel: outbound IU type %X for OX_ID %04X, whose FIRST command had to end in the park", w[0] >> 28, ox);
    return true;
  }
  int code = int(w[0] >> 24) & 0xF;
  int rxid = int(w[1] & 0xFFFF);
  int k = int(w[0] >> 8) & 0xFFFF;
  if (code == ST_ABORTED && context.candidates.count(ox) && !aborted)
    fail("channel: ST_ABORTED for OX_ID %04X, which the channel never aborted", ox);
  if (code != ST_CONTEXT) {
    if (doomed) fail("channel: status %X for OX_ID %04X, whose FIRST command had to end in the park with ST_CONTEXT", code, ox);
    return true;
  }
  if (!context.armed || !context.candidates.count(ox)) {
    context_unexpected++;
    fail("channel: ST_CONTEXT for OX_ID %04X (RX_ID %04X, sense %08X), which no planted error reaches", ox, rxid, w[2]);
  } else {
    if (w[2] != context.sense)
      fail("channel: ST_CONTEXT for OX_ID %04X with sense %08X, expected %08X", ox, w[2], context.sense);
    auto exact = context.exact_k.find(ox);
    if (exact != context.exact_k.end() && k != exact->second)
      fail("channel: ST_CONTEXT for OX_ID %04X with k %d, its last CCW completed with CS_OK is %d", ox, k, exact->second);
    if (context.park != (rxid == 0xFFFF))
      fail("channel: ST_CONTEXT for OX_ID %04X with RX_ID %04X", ox, rxid);
    // The sweep reaches slot s no earlier than s + 1 engine clocks after it starts. The planted
    // fault dates every status of the sweep at detection.
    double seen_ns = plant == "early" ? context.armed_ns : now_ns;
    if (context.slice_wide && seen_ns < context.armed_ns + double((rxid & 0x3FF) + 1) * ENGINE_NS)
      fail("channel: ST_CONTEXT for slot %03X at %.1f ns, before the sweep can reach it (detection at %.1f ns)", rxid & 0xFFF,
           seen_ns, context.armed_ns);
    if (!context.seen.insert(ox).second) fail("channel: second ST_CONTEXT for OX_ID %04X", ox);
  }
  return true;
}

// KNOBS AND STATISTICS OF THE DEFECT TESTS
bool defect_knob(const std::string& k, double value) {
  if (k == "back_xoff_hold") backend->xoff_hold = value != 0;
  else if (k == "watch_from_ns") watch = LatencyWatch(), watch.from_ns = value;
  else if (k == "falls_watch") falls.active = value != 0;
  else if (k == "normal_from_ns") falls.normal_from_ns = value;
  else return false;
  return true;
}

bool defect_stat(const std::string& k, double& value) {
  if (k == "watch_samples") value = double(watch.samples);
  else if (k == "watch_early") value = double(watch.early);
  else if (k == "watch_over") value = double(watch.over);
  else if (k == "watch_worst") value = watch.worst;
  else if (k == "watch_worst_ready") value = watch.worst_ready;
  else if (k == "back_records") value = double(backend->records);
  else if (k == "context") value = double(channel->statuses[ST_CONTEXT]);
  else if (k == "context_seen") value = double(context.seen.size());
  else if (k == "context_candidates") value = double(context.candidates.size());
  else if (k == "context_required") value = double(context.required.size());
  else if (k == "second_endings") value = double(channel->second_endings);
  else return false;
  return true;
}

double percentile(std::vector<double> values, double p) {
  if (values.empty()) return 0;
  std::sort(values.begin(), values.end());
  size_t index = size_t(std::min<double>(double(values.size() - 1), std::floor(p * double(values.size() - 1) + 0.5)));
  return values[index];
}


}  // namespace

extern "C" void tb_set(const char* key, double value);

namespace {

// RATE PROFILES
// A rate run is one of the rate tests with +rate_name, +rate_mix, +rate_rt_us, +rate_chains and
// +rate_load, applied here on top of the test's own knobs when it starts its traffic.
// The window opens 100 us after the rate test's own start, 120 us into the traffic, so the
// burst of FIRST commands from the exchanges that all open at once has been dispatched.
constexpr double RATE_SETTLE_NS = 100000.0;

struct RateProfile {
  bool active = false, applied = false, measuring = false;
  std::string name, mix, chains, load;
  double round_trip_us = 0;

  // LINK LOSSES
  bool losses = false;
  int loss_state = 0, loss_link = 0;
  double loss_next_ns = 0, loss_started_ns = 0;
  double up_ns = 0, tick_ns = 0;   // time in the window with both links up
  double begin_ns = 0;
  bool both_up = false;
  long retries_seen = 0, retries_in_xoff = 0;
  std::vector<std::pair<double, double>> down;   // a link down, to its return
  std::vector<int> down_link;                     // 0 front, 1 back-end

  // BACKLOG AFTER A RETURN
  // CCWs whose IUs reached the pins and which are not yet dispatched, of exchanges still open.
  static constexpr long DRAINED = 32;
  bool draining = false;
  double drain_from_ns = 0, drain_sample_ns = 0;
  std::vector<long> return_backlog[2];
  std::vector<double> return_drain_us[2];

  // WINDOW SNAPSHOTS
  long opened[4] = {}, retries = 0, errors = 0, dispatches = 0, front_downs = 0, back_downs = 0;
  long front_xoff = 0, back_xoff = 0, front_busy = 0, front_beats = 0, back_busy = 0, back_beats = 0;
  long front_iu = 0;
};
RateProfile profile;
double rate_begin_ns = 0, rate_end_ns = 0;

long rate_backlog() {
  long waiting = 0;
  for (auto& entry : probe.ready_at) waiting += channel->open.count(uint16_t(entry.first >> 16)) ? 1 : 0;
  return waiting;
}
long offered_begin = 0, offered_end = 0;

std::string plusarg(const char* prefix) {
  const char* match = Verilated::commandArgsPlusMatch(prefix);
  if (!match || std::strlen(match) <= std::strlen(prefix) + 1) return "";
  return std::string(match + 1 + std::strlen(prefix));
}


void rate_profile_read() {
  profile.name = plusarg("rate_name=");
  profile.active = !profile.name.empty();
  if (!profile.active) return;
  profile.mix = plusarg("rate_mix=");
  profile.chains = plusarg("rate_chains=");
  profile.load = plusarg("rate_load=");
  std::string rt = plusarg("rate_rt_us=");
  if (profile.mix.empty()) profile.mix = "uniform";
  if (profile.chains.empty()) profile.chains = "short";
  if (profile.load.empty()) profile.load = "full";
  profile.round_trip_us = rt.empty() ? 0.0 : std::atof(rt.c_str());
}

void rate_profile_apply() {
  if (!profile.active || profile.applied) return;
  profile.applied = true;
  const std::string& mix = profile.mix;
  bool known = true;
  tb_set("round_trip", profile.round_trip_us * 1000.0);
  if (profile.chains == "long") tb_set("chain_max", 256);
  else if (profile.chains != "short") known = false;
  if (profile.load == "rated") tb_set("pace", 6.0);
  else if (profile.load != "full") known = false;
  if (mix == "hotspot") {
    tb_set("hot_spot", 1);
  } else if (mix == "allwrite") {
    tb_set("all_dh", 1);
  } else if (mix == "ooo") {
    tb_set("out_of_order", 1);
  } else if (mix == "retry") {
    tb_set("p_retry", 0.035);
    tb_set("p_error", 0.002);
  } else if (mix == "retry_xoff") {
    // Service of 1 to 3 us keeps about 12 records queued at 6 M/s, so XOFF at 16 comes and
    // goes while retries hold later records.
    tb_set("p_retry", 0.035);
    tb_set("p_error", 0.002);
    tb_set("service_min", 1000);
    tb_set("service_max", 3000);
    tb_set("xoff_level", 16);
  } else if (mix == "linkloss") {
    profile.losses = true;
    profile.loss_next_ns = 1e300;
  } else if (mix == "hotshare") {
    tb_set("hot_share", 0.5);
  } else if (mix == "hotspot_retry") {
    tb_set("hot_spot", 1);
    tb_set("p_retry", 0.035);
  } else if (mix != "uniform") {
    known = false;
  }
  if (!known) fail("rate profile: unknown mix %s, chains %s or load %s", mix.c_str(), profile.chains.c_str(), profile.load.c_str());
  info("rate profile %s: mix %s, chains %s, load %s, round trip %.1f us", profile.name.c_str(), mix.c_str(),
       profile.chains.c_str(), profile.load.c_str(), profile.round_trip_us);
}

void rate_snapshot(long sign) {
  for (int s = 0; s < 4; s++) profile.opened[s] += sign * channel->opened_per_slice[s];
  profile.retries += sign * backend->cs_count[CS_RETRY];
  profile.errors += sign * backend->cs_count[CS_ERROR];
  profile.dispatches += sign * backend->dispatches;
  profile.front_downs += sign * links[0]->downs;
  profile.back_downs += sign * links[1]->downs;
  profile.front_xoff += sign * links[0]->xoff_beats_peer;
  profile.back_xoff += sign * links[1]->xoff_beats_own;
  profile.front_busy += sign * links[0]->busy_beats;
  profile.front_iu += sign * links[0]->iu_beats;
  profile.front_beats += sign * links[0]->data_beats;
  profile.back_busy += sign * links[1]->busy_beats;
  profile.back_beats += sign * links[1]->data_beats;
}

// Front and back-end far-end resets in turn, each 100 us after the link before it is back up,
// because a link takes about 120 us to train. The link is quiesced until every frame on it is
// acknowledged, as in the loss tests, so the model never has to guess whether an IU or
// completion reached the engine.
void rate_tick() {
  if (profile.begin_ns > 0 && now_ns >= profile.begin_ns) {
    profile.begin_ns = 0;
    rate_begin_ns = now_ns;
    offered_begin = channel->commands_sent;
    rate_snapshot(-1);
    profile.measuring = true;
    if (profile.losses) profile.loss_next_ns = now_ns + 50000.0;
  }
  bool both_up = links[0]->up_state && links[1]->up_state;
  if (profile.measuring && both_up) profile.up_ns += now_ns - profile.tick_ns;
  profile.tick_ns = now_ns;
  if (both_up != profile.both_up && profile.applied) {
    if (both_up) {
      profile.down.back().second = now_ns;
      if (profile.measuring) {
        profile.return_backlog[profile.down_link.back()].push_back(rate_backlog());
        profile.draining = true;
        profile.drain_from_ns = profile.drain_sample_ns = now_ns;
      }
    } else {
      profile.down.push_back({now_ns, 1e300});
      profile.down_link.push_back(links[0]->up_state ? 1 : 0);
      profile.draining = false;
    }
  }
  if (profile.draining && now_ns >= profile.drain_sample_ns + 1000.0) {
    profile.drain_sample_ns = now_ns;
    if (rate_backlog() < RateProfile::DRAINED) {
      profile.return_drain_us[profile.down_link.back()].push_back((now_ns - profile.drain_from_ns) / 1000.0);
      profile.draining = false;
    }
  }
  profile.both_up = both_up;

  // Retries asked for while the back-end holds XOFF with records queued, so later records of
  // the exchange are in flight behind the XOFF when the hold starts.
  long retries = backend->cs_count[CS_RETRY];
  if (retries != profile.retries_seen) {
    if (profile.measuring && !backend->room()) profile.retries_in_xoff += retries - profile.retries_seen;
    profile.retries_seen = retries;
  }
  if (!profile.losses) return;
  Link& link = *links[profile.loss_link];
  switch (profile.loss_state) {
    case 0:
      if (now_ns < profile.loss_next_ns) return;
      link.quiesce = true;
      profile.loss_started_ns = now_ns;
      profile.loss_state = 1;
      break;
    case 1:
      if (!link.unacked.empty()) {
        if (now_ns - profile.loss_started_ns > 50000.0) {
          fail("rate profile: %s link frames still unacknowledged 50 us into the loss", link.name());
          link.quiesce = false;
          profile.losses = false;
        }
        return;
      }
      link.kill_pending = true;
      link.kill_midframe = false;
      link.kill_ns = 5000.0;
      link.kill_deadline = now_ns + 3000.0;
      link.quiesce = false;
      profile.loss_state = 2;
      break;
    default:
      if (link.kill_pending || link.stopped || !link.up_state) return;
      profile.loss_state = 0;
      profile.loss_link ^= 1;
      profile.loss_next_ns = now_ns + 100000.0;
      if (!profile.measuring) profile.losses = false;
      break;
  }
}

// The window ends: no more losses, and the rest drains without the round trip, with long
// chains aborted, because only the window is measured.
void rate_window_end() {
  profile.measuring = false;
  profile.losses = profile.losses && profile.loss_state != 0;
  channel->round_trip_ns = 0;
  if (profile.chains == "long") channel->abort_open();
}

// RATE RUN COUNTERS AND TRACE RING
// A rate run clears every counter with a register domain reset before its traffic starts and
// reads them all after the drain, so each register holds the run's own count. A counter cannot
// wrap in a run (2^32 events at 75 MHz take 57 s), so equality is taken modulo 2^32 and bounds
// as plain numbers. Events 20 to 31 are ORed over the slices and are only bounded, unless the
// run's exchanges all sat in one slice.
constexpr uint32_t TRACE_RING = 1u << 20;
constexpr long TRACE_MATCH_SPAN = 1024;   // words by which the ring's order may differ from ours
constexpr double ENGINE_CLOCK_NS = 1000.0 / 75.0;

struct RegisterCounter {
  uint16_t address;
  const char* name;
};

const RegisterCounter register_counters[] = {
  {0x100, "inbound IU accepted by the classifier"}, {0x104, "exchange admitted"}, {0x108, "exchange parked"},
  {0x10C, "busy status"}, {0x110, "parked exchange ended by a link loss"}, {0x114, "IU dropped by a header check"},
  {0x118, "IU dropped as out of order or range"}, {0x11C, "IU held in the reorder buffer"},
  {0x120, "dispatch record to the back-end"}, {0x124, "abort record to the back-end"}, {0x128, "completion taken"},
  {0x12C, "completion or record dropped"}, {0x130, "status IU sent"}, {0x134, "credit IU sent"},
  {0x138, "retry IU sent"}, {0x13C, "outbound IU discarded with the front link down"},
  {0x140, "acknowledgement lost"}, {0x144, "ECC error corrected"}, {0x148, "ECC error uncorrectable"},
  {0x14C, "trace word lost inside the engine"}, {0x150, "command queued"}, {0x154, "data header accepted"},
  {0x158, "dispatch record sent by a slice"}, {0x15C, "retried dispatch"}, {0x160, "completion accepted"},
  {0x164, "status event"}, {0x168, "credit event"}, {0x16C, "retry event"}, {0x170, "abort record formed"},
  {0x174, "slot freed"}, {0x178, "IU dropped by a slice check"}, {0x17C, "dispatch pop replayed"},
  {0x180, "front CRC error"}, {0x184, "front framing error"}, {0x188, "front replay started"},
  {0x18C, "front NAK sent"}, {0x190, "back-end CRC error"}, {0x194, "back-end framing error"},
  {0x198, "back-end replay started"}, {0x19C, "back-end NAK sent"}, {0x1A0, "FRONT_LOSSES"},
  {0x1A4, "BACK_LOSSES"}, {0x1A8, "TRACE_CORRECTED"}, {0x1AC, "TRACE_FAILED"}, {0x1B0, "TRACE_DROPPED"},
};
constexpr int REGISTER_COUNTERS = int(sizeof register_counters / sizeof register_counters[0]);

struct TestbenchCounts {
  long ius = 0, exchanges = 0, busy = 0, statuses = 0, early = 0, over = 0, credits = 0, retry_ius = 0;
  long dispatches = 0, abort_records = 0, completions = 0, cs_retry = 0, tap_records = 0;
  long downs[2] = {}, injected[2] = {}, naks[2] = {}, discarded[2] = {};
  long opened[4] = {};
};

TestbenchCounts testbench_counts() {
  TestbenchCounts c;
  c.ius = channel->ius_reported;
  c.exchanges = channel->generated;
  c.busy = channel->statuses[ST_BUSY];
  for (long s : channel->statuses) c.statuses += s;
  c.early = channel->statuses[ST_UNIT_CHECK] + channel->statuses[ST_ABORTED] + channel->statuses[ST_LINK_ERROR] +
            channel->statuses[ST_PROTOCOL];
  c.over = channel->over_sent;
  c.credits = channel->credits;
  c.retry_ius = channel->retries;
  c.dispatches = backend->dispatches;
  c.abort_records = backend->abort_records;
  c.completions = backend->completions;
  c.cs_retry = backend->cs_count[CS_RETRY];
  c.tap_records = tap_records;
  for (int l = 0; l < 2; l++) {
    c.downs[l] = links[l]->downs;
    c.injected[l] = links[l]->injected;
    c.naks[l] = links[l]->naks_received;
    c.discarded[l] = links[l]->discarded;
  }
  for (int s = 0; s < 4; s++) c.opened[s] = channel->opened_per_slice[s];
  return c;
}

struct RateCounters {
  bool started = false, read = false, trace_read = false;
  TestbenchCounts base;
  uint32_t values[REGISTER_COUNTERS] = {};
  bool have[REGISTER_COUNTERS] = {};
  uint32_t trace_start = 0, trace_end = 0;
  long written = 0;                     // trace words written in the run, from the pointer and our count
  std::vector<uint32_t> plan;           // ring indices to fetch
  std::map<uint32_t, uint64_t> words;   // fetched words by ring index
};
RateCounters rate_counters;

struct CounterRule {
  enum Kind { EQUAL, RANGE, AT_LEAST, NOT_COMPARED } kind = NOT_COMPARED;
  long low = 0, high = 0;
  std::string reason;
};

CounterRule equal(long n) { return {CounterRule::EQUAL, n, n, ""}; }
CounterRule range(long low, long high) { return {CounterRule::RANGE, low, high, ""}; }
CounterRule at_least(long n) { return {CounterRule::AT_LEAST, n, 0, ""}; }
CounterRule not_compared(const char* reason) { return {CounterRule::NOT_COMPARED, 0, 0, reason}; }

// The rule of each counter, from the testbench's counts of the run (d) and the registers read.
CounterRule counter_rule(int index, const TestbenchCounts& d) {
  bool front_lost = d.downs[0] > 0, back_lost = d.downs[1] > 0;
  bool early = d.early > 0;
  int slices_used = 0;
  for (long o : d.opened) slices_used += o > 0 ? 1 : 0;
  bool one_slice = slices_used == 1;
  auto ored = [one_slice](long n, bool exact) { return one_slice && exact ? equal(n) : range((n + 3) / 4, n); };
  long admitted = d.exchanges - d.busy;
  switch (index) {
    case 0: return front_lost ? range(0, d.ius) : equal(d.ius);
    case 1: return front_lost ? range(0, admitted) : equal(admitted);
    case 2: return not_compared("whether an exchange waited in the park is not seen at the pins");
    case 3: return front_lost ? range(d.busy, d.exchanges) : equal(d.busy);
    case 4:
      if (front_lost) return not_compared("which parked exchanges a front loss ended is not seen at the pins");
      return equal(0);
    case 5:
    case 6:
      if (early || front_lost)
        return not_compared("IUs that the channel sent before it saw an early ending are dropped legally");
      return equal(index == 5 ? 0 : d.over);
    // An IU that follows its predecessor within a few clocks is held until that one has been
    // delivered, so in-order traffic holds most credited IUs as well.
    case 7: return range(0, front_lost ? d.ius : d.ius - d.exchanges);
    case 8: return back_lost ? range(d.dispatches, d.tap_records) : equal(d.dispatches);
    case 9: return back_lost ? range(d.abort_records, d.tap_records) : equal(d.abort_records);
    case 10: return back_lost ? range(0, d.completions) : equal(d.completions);
    case 11:
      if (back_lost) return not_compared("records and completions that a back-end loss drops are not seen at the pins");
      return equal(0);
    case 12: return front_lost ? range(d.statuses, 2 * d.exchanges) : equal(d.statuses);
    case 13: return front_lost ? at_least(d.credits) : equal(d.credits);
    case 14: return front_lost ? at_least(d.retry_ius) : equal(d.retry_ius);
    case 15:
      if (front_lost) return not_compared("IUs discarded while the front link is down never reach the pins");
      return equal(0);
    case 16:
    case 17:
    case 18:
    case 19: return equal(0);
    case 20: return early || front_lost ? range(0, trace_seen.commands) : ored(trace_seen.commands, true);
    case 21: return early || front_lost ? range(0, trace_seen.data_headers) : ored(trace_seen.data_headers, true);
    case 22: return back_lost ? range(0, d.tap_records) : ored(d.dispatches, true);
    case 23: return back_lost ? range(0, d.tap_records) : ored(trace_seen.retried, true);
    case 24: return back_lost || early ? range(0, d.completions) : ored(d.completions, true);
    case 25: return front_lost ? range(0, d.statuses) : ored(d.statuses - d.busy, true);
    case 26: return not_compared("a credit IU can carry several credit events of its slice");
    case 27: return back_lost ? range(0, d.cs_retry) : ored(d.cs_retry, !early);
    case 28: return back_lost ? range(0, d.tap_records) : ored(d.abort_records, true);
    case 29: return front_lost ? range(0, admitted) : ored(admitted, true);
    case 30:
      if (early || front_lost)
        return not_compared("IUs that the channel sent before it saw an early ending are dropped legally");
      return equal(0);
    case 31:
      if (d.cs_retry > 0) return not_compared("whether a retried command meets a pop of its device is not seen at the pins");
      return equal(0);
    default: break;
  }
  // Link counters, front then back-end: CRC error, framing error, replay started, NAK sent
  if (index < 40) {
    int link = (index - 32) / 4;
    bool lost = d.downs[link] > 0;
    switch ((index - 32) % 4) {
      case 0:
      case 1:
        if (lost || d.injected[link] > 0) return not_compared("a far-end reset can cut a frame on the wire");
        return equal(0);
      case 2:
        // A replay either repairs a frame that the agent discarded or brings it a copy to discard.
        if (lost) return not_compared("a link loss can cut a replay short");
        return range(d.discarded[link] > 0 ? 1 : 0, d.discarded[link]);
      default:
        if (lost) return not_compared("NAKs in flight at a link loss are lost");
        return equal(d.naks[link]);
    }
  }
  if (index == 40) return equal(d.downs[0]);
  if (index == 41) return equal(d.downs[1]);
  return equal(0);
}

TestbenchCounts counts_since(const TestbenchCounts& base) {
  TestbenchCounts now = testbench_counts(), d;
  d.ius = now.ius - base.ius;
  d.exchanges = now.exchanges - base.exchanges;
  d.busy = now.busy - base.busy;
  d.statuses = now.statuses - base.statuses;
  d.early = now.early - base.early;
  d.over = now.over - base.over;
  d.credits = now.credits - base.credits;
  d.retry_ius = now.retry_ius - base.retry_ius;
  d.dispatches = now.dispatches - base.dispatches;
  d.abort_records = now.abort_records - base.abort_records;
  d.completions = now.completions - base.completions;
  d.cs_retry = now.cs_retry - base.cs_retry;
  d.tap_records = now.tap_records - base.tap_records;
  for (int l = 0; l < 2; l++) {
    d.downs[l] = now.downs[l] - base.downs[l];
    d.injected[l] = now.injected[l] - base.injected[l];
    d.naks[l] = now.naks[l] - base.naks[l];
    d.discarded[l] = now.discarded[l] - base.discarded[l];
  }
  for (int s = 0; s < 4; s++) d.opened[s] = now.opened[s] - base.opened[s];
  return d;
}

// The trace word that ring index holds at the end is the last one written there.
long ring_sequence(uint32_t index) {
  long first = long((index - rate_counters.trace_start) & (TRACE_RING - 1));
  if (first >= rate_counters.written) return -1;
  return first + long(TRACE_RING) * ((rate_counters.written - 1 - first) / long(TRACE_RING));
}

// Words to fetch: the newest, the oldest still in the ring and, after a wrap, the first words
// of the run's ring positions, which now hold words written after the wrap.
void plan_trace_fetch() {
  RateCounters& r = rate_counters;
  long seen = long(trace_seen.keys.size());
  long moved = long((r.trace_end - r.trace_start) & (TRACE_RING - 1));
  long wraps = seen > moved ? (seen - moved + long(TRACE_RING) / 2) / long(TRACE_RING) : 0;
  r.written = moved + wraps * long(TRACE_RING);
  bool wrapped = r.written > long(TRACE_RING);
  long count = wrapped ? 8 : 1;
  std::set<long> sequences;
  for (long i = 0; i < count; i++) {
    if (r.written - 1 - i >= 0) sequences.insert(r.written - 1 - i);
    long oldest = std::max(0L, r.written - long(TRACE_RING)) + i;
    if (oldest < r.written) sequences.insert(oldest);
    if (wrapped) sequences.insert(ring_sequence((r.trace_start + uint32_t(i)) & (TRACE_RING - 1)));
  }
  r.plan.clear();
  for (long s : sequences)
    if (s >= 0) r.plan.push_back((r.trace_start + uint32_t(s)) & (TRACE_RING - 1));
}

std::string rule_text(const CounterRule& rule) {
  char text[96] = "";
  switch (rule.kind) {
    case CounterRule::EQUAL: std::snprintf(text, sizeof text, "expected %ld", rule.low); break;
    case CounterRule::RANGE: std::snprintf(text, sizeof text, "expected %ld to %ld", rule.low, rule.high); break;
    case CounterRule::AT_LEAST: std::snprintf(text, sizeof text, "expected at least %ld", rule.low); break;
    default: break;
  }
  return text;
}

void write_counter_line(FILE* out, int index, uint32_t value, const CounterRule& rule, bool ok) {
  const char* verdict = !ok ? "mismatch" : rule.kind == CounterRule::EQUAL ? "equal" : "within";
  if (rule.kind == CounterRule::NOT_COMPARED)
    std::fprintf(out, "counter %04X %s: register %u, not compared, %s\n", register_counters[index].address,
                 register_counters[index].name, value, rule.reason.c_str());
  else
    std::fprintf(out, "counter %04X %s: register %u, %s, %s\n", register_counters[index].address,
                 register_counters[index].name, value, rule_text(rule).c_str(), verdict);
}

// Writes the counter and trace sections of a rate report and fails the run on any mismatch.
void rate_counter_section(FILE* out) {
  RateCounters& r = rate_counters;
  if (!r.started || !r.read || !r.trace_read) {
    std::fprintf(out, "counters: not read\n");
    fail("rate counters: the registers were not read at the end of the run");
    return;
  }
  TestbenchCounts d = counts_since(r.base);
  if (plant == "counter") d.busy++;
  int equal_count = 0, within = 0, uncompared = 0, mismatched = 0;
  for (int i = 0; i < REGISTER_COUNTERS; i++) {
    CounterRule rule = counter_rule(i, d);
    uint32_t value = r.values[i];
    bool ok = true;
    if (!r.have[i]) {
      ok = false;
      fail("rate counters: %s was not read", register_counters[i].name);
    } else if (rule.kind == CounterRule::EQUAL) {
      ok = value == uint32_t(rule.low);
    } else if (rule.kind == CounterRule::RANGE) {
      ok = long(value) >= rule.low && long(value) <= rule.high;
    } else if (rule.kind == CounterRule::AT_LEAST) {
      ok = long(value) >= rule.low;
    }
    write_counter_line(out, i, value, rule, ok);
    if (!ok) {
      mismatched++;
      fail("rate counters: %s reads %u, %s", register_counters[i].name, value, rule_text(rule).c_str());
    } else if (rule.kind == CounterRule::NOT_COMPARED) {
      uncompared++;
    } else if (rule.kind == CounterRule::EQUAL) {
      equal_count++;
    } else {
      within++;
    }
  }
  std::fprintf(out, "counters: %d read, %d equal, %d within bounds, %d not compared, %d mismatched\n", REGISTER_COUNTERS,
               equal_count, within, uncompared, mismatched);

  // TRACE POINTER
  // Every delivered op, dispatch, completion and status writes one word. The port events are
  // taken from the engine's own counters, which are compared above with what the agents saw.
  long dispatches = r.values[8], completions = r.values[10], statuses = r.values[12];
  long lost = r.values[19], dropped = r.values[44];
  long expected = trace_seen.commands + trace_seen.data_headers + dispatches + completions + statuses;
  long moved = long((r.trace_end - r.trace_start) & (TRACE_RING - 1));
  std::string pointer_verdict;
  if (lost > 0) {
    pointer_verdict = "not compared, words lost inside the engine are counted once a clock";
  } else if (long((uint32_t(expected - dropped)) & (TRACE_RING - 1)) == moved) {
    pointer_verdict = "equal";
  } else {
    pointer_verdict = "mismatch";
    fail("rate counters: TRACE_WRITE moved %ld words, %ld expected modulo %u", moved, expected - dropped, TRACE_RING);
  }
  long wraps = (long(r.trace_start) + expected - dropped) / long(TRACE_RING);
  std::fprintf(out, "trace pointer: start %u, end %u, words %ld (commands %ld, data headers %ld, dispatches %ld, "
               "completions %ld, statuses %ld), dropped %ld, seen %zu, wraps %ld, %s\n",
               r.trace_start, r.trace_end, expected, trace_seen.commands, trace_seen.data_headers, dispatches, completions,
               statuses, dropped, trace_seen.keys.size(), wraps, pointer_verdict.c_str());

  // TRACE WORDS
  // A word must match an event that we saw with the same code, RX_ID and k near its place in
  // the sequence, and its cycle stamp must agree with the time we saw that event.
  long matched = 0;
  double offset_low = 1e300, offset_high = -1e300, time_low = 1e300, time_high = -1e300;
  uint32_t cycle_base = 0;
  bool have_base = false;
  for (uint32_t index : r.plan) {
    auto found = r.words.find(index);
    long sequence = ring_sequence(index);
    if (found == r.words.end()) {
      std::fprintf(out, "trace word %05X: not read\n", index);
      fail("rate counters: trace word %05X was not read", index);
      continue;
    }
    uint64_t word = found->second;
    uint32_t key = uint32_t(word >> 32), cycle = uint32_t(word);
    if (plant == "ring" && sequence == r.written - 1) key ^= 1;
    long best = -1;
    for (long p = std::max(0L, sequence - TRACE_MATCH_SPAN);
         p <= std::min(long(trace_seen.keys.size()) - 1, sequence + TRACE_MATCH_SPAN); p++)
      if (trace_seen.keys[size_t(p)] == key && (best < 0 || std::labs(p - sequence) < std::labs(best - sequence))) best = p;
    std::fprintf(out, "trace word %05X: %016llX, sequence %ld, code %u RX_ID %03X k %u cycle %u, ", index,
                 (unsigned long long)word, sequence, key >> 28, (key >> 16) & 0xFFF, key & 0xFFFF, cycle);
    if (best < 0) {
      std::fprintf(out, "no match within %ld\n", TRACE_MATCH_SPAN);
      fail("rate counters: trace word %05X (%016llX, sequence %ld) matches no event seen within %ld words", index,
           (unsigned long long)word, sequence, TRACE_MATCH_SPAN);
      continue;
    }
    std::fprintf(out, "matches position %ld\n", best);
    matched++;
    if (!have_base) cycle_base = cycle, have_base = true;
    double offset = trace_seen.times[size_t(best)] - double(int64_t(cycle - cycle_base)) * ENGINE_CLOCK_NS;
    offset_low = std::min(offset_low, offset);
    offset_high = std::max(offset_high, offset);
    time_low = std::min(time_low, trace_seen.times[size_t(best)]);
    time_high = std::max(time_high, trace_seen.times[size_t(best)]);
  }
  // Our times are those of the pins for dispatches and statuses, so a few microseconds apart.
  double spread = matched > 1 ? offset_high - offset_low : 0.0;
  double allowed = 5000.0 + 0.001 * (matched > 1 ? time_high - time_low : 0.0);
  bool stamps_agree = spread <= allowed;
  if (!stamps_agree) fail("rate counters: trace cycle stamps disagree with our times by %.0f ns", spread);
  bool wrapped = r.written > long(TRACE_RING);
  std::fprintf(out, "trace ring: %zu words read, %ld match, cycle stamps %s by %.0f ns, wrapped %s\n", r.plan.size(),
               matched, stamps_agree ? "agree" : "disagree", spread, wrapped ? "yes" : "no");
}
}  // namespace

// DPI EXPORTS TO THE SYSTEMVERILOG TESTBENCH
extern "C" {

void tb_setup(int image, int seed, const char* planted) {
  crc_init();
  variant = image;
  plant = planted ? planted : "";
  rng.seed(uint64_t(seed) * 0x9E3779B97F4A7C15ull + 1);
  links[0] = new Link(true);
  links[1] = new Link(false);
  channel = new Channel();
  backend = new Backend();
  links[0]->upper = channel;
  links[1]->upper = backend;
  channel->devices = image ? 512 : 2048;
  backend->tape = image == 1;
  for (Link* link : links) {
    link->ppm = (urand() * 2 - 1) * 150.0;
    link->wander_ppm = 30.0;
    link->wander_period_ns = 20000 + urand() * 40000;
    int frame_skew = irand(0, 3);
    for (int l = 0; l < link->lanes; l++) link->skew_quarters[l] = frame_skew + irand(0, 12);
    link->skew_quarters[link->lanes] = frame_skew;
  }
  links[0]->plant_rx_crc = plant == "crc";
  links[1]->plant_xoff = plant == "xoff";
  model_handle = model_open();
  if (model_handle < 0) fail("reference model: fm_create returned %d", model_handle);
  // The slices take the back-end as down from reset, so the model learns of its first link-up
  // as a return, as after an engine reset.
  model_link(1, false);
  rate_profile_read();
  info("testbench: variant %s, seed %d, front %+.0f ppm, back %+.0f ppm", image ? "tape" : "disk", seed, links[0]->ppm,
       links[1]->ppm);
  std::printf("  front lane skew (UI/4):");
  for (int l = 0; l <= 8; l++) std::printf(" %d", links[0]->skew_quarters[l]);
  std::printf("\n  back lane skew (UI/4):");
  for (int l = 0; l <= 6; l++) std::printf(" %d", links[1]->skew_quarters[l]);
  std::printf("\n");
}

int tb_lane_skew(int link, int lane) { return links[link]->skew_quarters[lane]; }

void tb_dispatch_tap_present() { tap_present = true; }

void tb_engine_record(const svBitVecVal* record) {
  if (tap_handle != model_handle) {
    fm_watch_dispatch(model_handle);
    tap_handle = model_handle;
  }
  tap_records++;
  // The planted fault hides every record from the model, as if each credit left the
  // engine ahead of its dispatch.
  if (plant == "tap") return;
  model_check(fm_engine_record(model_handle, record), "a record at the dispatch tap");
}

int tb_tx_beat(int link, double t, int* code, int* word, double* ui) {
  now_ns = t;
  rate_tick();
  uint32_t w = 0;
  int stopped = links[link]->tx_beat(t, *code, w, *ui);
  *word = int(w);
  return stopped;
}

void tb_rx_bit(int link, double t, int frame_bit, int data_bits) { links[link]->rx_bit(t, frame_bit, uint32_t(data_bits)); }

void tb_fail(const char* message) { fail("%s", message); }

void tb_note(const char* message) { info("%s", message); }

int tb_errors() { return error_count; }

// TB_OVERRIDE="key=value,..." replaces a test's own setting, for experiments by hand.
void tb_set(const char* key, double value) {
  std::string k = key;
  if (const char* overrides = std::getenv("TB_OVERRIDE")) {
    std::string list = std::string(",") + overrides + ",";
    size_t at = list.find("," + k + "=");
    if (at != std::string::npos) value = std::atof(list.c_str() + at + k.size() + 2);
  }
  if (defect_knob(k, value)) return;
  Link& front = *links[0];
  Link& back = *links[1];
  auto errors = [](Link& link) {
    link.errors_injected = link.p_crc > 0 || link.p_drop > 0 || link.p_framing > 0 || link.p_short > 0;
  };
  if (k == "max_open") channel->max_open = int(value);
  else if (k == "chain_min") channel->chain_min = int(value);
  else if (k == "chain_max") channel->chain_max = int(value);
  else if (k == "p_dh") channel->p_dh = value;
  else if (k == "all_dh") channel->all_dh = value != 0;
  else if (k == "p_abort") channel->p_abort = value;
  else if (k == "out_of_order") channel->out_of_order = value != 0;
  else if (k == "hot_spot") channel->hot_spot = value != 0;
  else if (k == "slice_only") channel->slice_only = int(value);
  else if (k == "slice_skip") channel->slice_skip = int(value);
  else if (k == "device_fixed") channel->device_fixed = int(value);
  else if (k == "device_span") channel->device_span = int(value);
  else if (k == "hold_new") channel->hold_new = value != 0;
  else if (k == "edge_order") channel->edge_order = value != 0;
  else if (k == "over_credit") channel->over_credit = int(value);
  else if (k == "pace") channel->pace_per_us = value;
  else if (k == "round_trip") channel->round_trip_ns = value;
  else if (k == "hot_share") channel->hot_share = value;
  else if (k == "dh_buffer_differs") channel->dh_buffer_differs = value != 0;
  else if (k == "service_min") backend->service_min_ns = value;
  else if (k == "service_max") backend->service_max_ns = value;
  else if (k == "slow_service") backend->slow_service_ns = value;
  else if (k == "service_gap") backend->gap_ns = value;
  else if (k == "p_retry") backend->p_retry = value;
  else if (k == "p_error") backend->p_error = value;
  else if (k == "xoff_level") backend->xoff_level = size_t(value);
  else if (k == "freeze_completions") backend->freeze_completions = value != 0;
  else if (k == "front_freeze") front.freeze = value != 0;
  else if (k == "header_repeat") front.header_repeat_check = back.header_repeat_check = value != 0;
  else if (k == "front_blackhole") front.blackhole = value != 0, front.errors_injected = true;
  else if (k == "front_quiesce") front.quiesce = value != 0;
  else if (k == "back_quiesce") back.quiesce = value != 0;
  else if (k == "front_cut") front.kill_cut = int(value);
  else if (k == "back_cut") back.kill_cut = int(value);
  else if (k == "front_mute") front.mute_beats = int(value), front.errors_injected = true;
  else if (k == "back_mute") back.mute_beats = int(value), back.errors_injected = true;
  else if (k == "p_crc") front.p_crc = back.p_crc = value, errors(front), errors(back);
  else if (k == "p_drop") front.p_drop = back.p_drop = value, errors(front), errors(back);
  else if (k == "p_framing") front.p_framing = back.p_framing = value, errors(front), errors(back);
  else if (k == "p_short") front.p_short = back.p_short = value, errors(front), errors(back);
  else if (k == "p_stall") front.p_stall = back.p_stall = value;
  else if (k == "p_gap") front.p_gap = back.p_gap = value;
  else if (k == "max_gap") front.max_gap = back.max_gap = int(value);
  else if (k == "errors_expected") front.errors_injected = back.errors_injected = value != 0;
  else if (k == "probe") probe.enabled = value != 0;
  else if (k == "duplicate_retry") channel->duplicate_retry = int(value);
  else if (k == "retrain_after_first") front.retrain_gap = int(value);
  else if (k == "trace") trace = value != 0;
  else fail("testbench: unknown knob %s", key);
}

void tb_traffic(int exchanges) {
  rate_profile_apply();
  channel->target += exchanges;
}

void tb_traffic_stop() { channel->target = channel->generated; }

// Exchanges whose FIRST command was unacknowledged at a front loss may never get a status,
// so they do not hold up a drain.
int tb_pending() {
  long waiting = 0;
  for (auto& entry : channel->open) {
    const Exchange& x = entry.second;
    bool silent = front_tap_present ? !fm_status_owed(model_handle, x.ox) : x.maybe_silent && !x.engine_took;
    waiting += silent ? 0 : 1;
  }
  return int(channel->target - channel->generated + waiting);
}

int tb_open() { return int(channel->open.size()); }

int tb_backend_pending() { return int(backend->pending()); }

int tb_link_up(int link) { return links[link]->up_state ? 1 : 0; }

int tb_unacked(int link) { return int(links[link]->unacked.size()); }

void tb_kill(int link, double ns, int midframe) {
  Link& l = *links[link];
  l.kill_pending = true;
  l.kill_midframe = midframe != 0;
  l.kill_ns = ns;
  l.kill_deadline = now_ns + 3000.0;
}

// DELIVERY TAP
// Every command and data-header op that enters a slice goes to the model, which checks the
// admission and chain order there and orders each device queue by it. The planted faults
// show the model a wrong order: "fifo" moves a FIRST command behind the next credited
// command of its device, as a device queue that is not a FIFO would, and "admit" swaps two
// FIRST commands of one slice, as an admission out of arrival order would.
std::vector<uint32_t> plant_held;
bool plant_delivery_done = false;

void tb_delivery_tap_present() {
  delivery_tap_present = true;
  if (model_handle >= 0) fm_watch_delivery(model_handle);
}

// FRONT TAP
// The engine boundary's front port and the park's statuses at the status builder go to the model,
// which then owes a status to every exchange whose FIRST command crossed fr_iu. The testbench also
// notes how long after each rise of the level the first IU came.
long front_falls = 0;
double front_rise_ns = -1;

void tb_front_tap_present() {
  front_tap_present = true;
  if (model_handle >= 0) fm_watch_front(model_handle);
}

void tb_front_iu(const svBitVecVal* words, int bytes) {
  std::vector<uint32_t> w(words, words + 10);
  model_check(fm_front_iu(model_handle, w.data(), bytes), "an IU on fr_iu");
  if (front_rise_ns >= 0) {
    info("testbench: first IU on fr_iu %.1f ns after the engine's front level rose", now_ns - front_rise_ns);
    front_rise_ns = -1;
  }
  if ((w[0] >> 28) == IU_CMD && ((w[0] >> 24) & 1) && channel) {
    auto it = channel->open.find(uint16_t(w[1] >> 16));
    if (it != channel->open.end()) it->second.engine_took = true;
  }
}

void tb_front_level(int up) {
  front_level_now = up != 0;
  fm_front_level(model_handle, up);
  if (up) {
    front_rise_ns = now_ns;
    return;
  }
  front_falls++;
}

void tb_front_ack(int tag) { fm_front_ack(model_handle, tag); }

void tb_park_status(const svBitVecVal* words, int discarded) {
  std::vector<uint32_t> w(words, words + 4);
  if (trace) info("status builder takes from the park%s%s", hex_words(w).c_str(), discarded ? ", discarded" : "");
  model_check(fm_park_status(model_handle, w.data(), discarded), "a status from the park");
}

static void delivery_report(const std::vector<uint32_t>& words) {
  if (trace) info("slice %u takes%s", (words[0] >> 10) & 3, hex_words(words).c_str());
  bool command = (words[0] >> 28) == 1 && !((words[0] >> 26) & 1);
  auto arrival = command_arrival.find((uint64_t(words[1] >> 16) << 16) | (words[1] & 0xFFFF));
  if (command && arrival != command_arrival.end()) {
    long& latest = device_latest[int(words[2] >> 16)];
    if (((words[0] >> 27) & 1) && latest > arrival->second) first_overtaken++;
    latest = std::max(latest, arrival->second);
    command_arrival.erase(arrival);
  }
  model_check(fm_slice_op(model_handle, words.data()), "an op at the delivery tap");
}

void tb_slice_op(const svBitVecVal* op) {
  std::vector<uint32_t> words(op, op + 5);
  delivery_ops++;
  if ((words[0] >> 28) == 1 && ((words[0] >> 27) & 1)) delivered_rxid[uint16_t(words[1] >> 16)] = int(words[0] & 0xFFF);
  trace_event(int(words[0] >> 28), words[0], words[1]);
  bool command = (words[0] >> 28) == 1;
  bool first = command && ((words[0] >> 27) & 1);
  bool planted = (plant == "fifo" || plant == "admit") && !plant_delivery_done;
  if (planted && plant_held.empty() && first && delivery_ops > 40) {
    plant_held = words;
    return;
  }
  if (planted && !plant_held.empty() && command) {
    bool same_device = (words[2] >> 16) == (plant_held[2] >> 16);
    bool same_slice = ((words[0] >> 10) & 3) == ((plant_held[0] >> 10) & 3);
    bool other = (words[1] >> 16) != (plant_held[1] >> 16);
    bool wanted = plant == "fifo" ? same_device && !first : same_slice && first;
    if (wanted && other) {
      info("testbench: planted fault, ox %04X k %u delivered ahead of the FIRST command of ox %04X", words[1] >> 16,
           words[1] & 0xFFFF, plant_held[1] >> 16);
      delivery_report(words);
      delivery_report(plant_held);
      plant_held.clear();
      plant_delivery_done = true;
      return;
    }
  }
  delivery_report(words);
}

// CONTEXT-ERROR TESTS
int tb_special(int device, int length, int dh_k, int withhold, int held) {
  return channel->special(device, length, dh_k, withhold, held != 0);
}

void tb_special_release(int ox) { channel->release_one(uint16_t(ox)); }

int tb_exchange(int ox, const char* what) {
  auto it = channel->open.find(uint16_t(ox));
  std::string w = what;
  if (w == "open") return it != channel->open.end() ? 1 : 0;
  if (w == "status") {
    auto code = channel->final_code.find(uint16_t(ox));
    return it == channel->open.end() && code != channel->final_code.end() ? code->second : -1;
  }
  if (it == channel->open.end()) return -1;
  const Exchange& x = it->second;
  if (w == "rxid") return exchange_rxid(x);
  if (w == "window") return x.window;
  if (w == "limit") return x.limit;
  if (w == "withheld") return int(x.withheld.size());
  if (w == "in_flight") return backend->in_flight.count(x.ox) ? backend->in_flight[x.ox] : 0;
  if (w.compare(0, 4, "word") == 0) {
    const Ccw& c = x.ccws[size_t(std::atoi(w.c_str() + 4))];
    return int(uint32_t(c.command) << 24 | uint32_t(c.flags) << 16 | c.count);
  }
  if (w.compare(0, 6, "buffer") == 0) return int(x.ccws[size_t(std::atoi(w.c_str() + 6))].buffer);
  fail("testbench: unknown exchange field %s", what);
  return -1;
}

// The n-th held exchange of a slice that has its credit, in OX_ID order, or -1
int tb_held_ox(int slice, int n) {
  for (auto& entry : channel->open) {
    const Exchange& x = entry.second;
    if (!x.held || (x.device & 3) != slice || x.limit < 0) continue;
    if (n-- == 0) return x.ox;
  }
  return -1;
}

// Every exchange admitted to the slice and not yet ended may end with ST_CONTEXT.
void tb_context_slice(int slice, int store, double detected_ns) {
  context = ContextError();
  context.armed = true;
  context.slice_wide = true;
  context.slice = slice;
  context.sense = 0xECC00000u | uint32_t(store);
  context.armed_ns = detected_ns;
  for (auto& entry : channel->open) {
    Exchange& x = entry.second;
    int rxid = exchange_rxid(x);
    if ((x.device & 3) != slice || rxid < 0 || (rxid >> 10) != slice) continue;
    context_candidate(x);
    context_require(x, context_targets.count(x.ox) != 0);
  }
  for (uint16_t ox : context_targets)
    if (!context.candidates.count(ox)) fail("testbench: OX_ID %04X was not open in slice %d when the error was found", ox, slice);
  // The model's allowance is closed at once, because an exchange whose FIRST command comes
  // after detection is admitted after the sweep and must run as usual.
  fm_context_error(model_handle, slice, store);
  fm_context_done(model_handle, slice);
  info("testbench: context recovery of slice %d at %.1f ns, %zu exchanges may end with ST_CONTEXT, %zu must", slice,
       detected_ns, context.candidates.size(), context.required.size());
}



// One exchange, ended through its slot by the classifier or in the park
void tb_context_exchange(int ox, int store) {
  context = ContextError();
  context.armed = true;
  context.sense = 0xECC00000u | uint32_t(store);
  context.armed_ns = now_ns;
  auto it = channel->open.find(uint16_t(ox));
  if (it == channel->open.end()) {
    fail("testbench: context error planted for OX_ID %04X, which is not open", ox);
    return;
  }
  context_candidate(it->second);
  context.required.insert(uint16_t(ox));
  context.park = store == 0x0C;
  if (context.park) {
    context.exact_k[uint16_t(ox)] = 0;
    park_doomed.insert(uint16_t(ox));
  }
  fm_context_exchange(model_handle, ox, store);
}

// An exchange that the test knows cannot end on its own once the planted error has acted. It
// must be open in the slice when the error is found.
void tb_context_require(int ox) { context_targets.insert(uint16_t(ox)); }

// Required exchanges that never got their ST_CONTEXT fail; returns the ST_CONTEXT statuses seen.
int tb_context_check() {
  long missing = 0;
  for (uint16_t ox : context.required) {
    if (context.seen.count(ox)) continue;
    if (++missing <= 5) fail("channel: OX_ID %04X did not end with ST_CONTEXT", ox);
  }
  if (missing > 5) fail("channel: %ld more exchanges did not end with ST_CONTEXT", missing - 5);
  info("testbench: ST_CONTEXT for %zu of %zu exchanges that could get it, %zu required", context.seen.size(),
       context.candidates.size(), context.required.size());
  return int(context.seen.size());
}

// BACK-END FALLS
// The planted fault files the first record of slice 0 under another OX_ID, so its copy at the pins
// matches nothing.
void tb_record_made(int slice, int dispatch, int retry, int slot, int k, int ox, int dead) {
  if (!falls.active) return;
  MadeRecord record{dispatch != 0, retry != 0, dead != 0, slot, k, uint16_t(ox), now_ns};
  if (plant == "falls_match" && !falls.plant_done && slice == 0) {
    record.ox ^= 0x8000;
    falls.plant_done = true;
    info("testbench: planted fault, record of slot %03X OX_ID %04X kept as made for OX_ID %04X", slot, ox, record.ox);
  }
  falls.made[slice & 3].push_back(record);
  falls.records++;
  if (record.dead) falls.dead++;
}

// Every exchange open at a link loss must have had exactly one status. Returns the exchanges
// opened with both links up that ended with ST_GOOD.
int tb_falls_check() {
  long wrong = 0, link_errors = 0;
  for (const auto& entry : falls.loss_statuses) {
    auto code = channel->final_code.find(entry.first);
    if (code != channel->final_code.end() && code->second == ST_LINK_ERROR) link_errors++;
    if (entry.second == 1) continue;
    if (++wrong <= 5) fail("channel: OX_ID %04X, open at a link loss, had %d statuses", entry.first, entry.second);
  }
  if (wrong > 5) fail("channel: %ld more exchanges open at a link loss without exactly one status", wrong - 5);
  long waiting = 0;
  for (const auto& queue : falls.made) waiting += long(queue.size());
  info("falls: %zu exchanges open at %ld front and %ld back-end losses, %ld with one status (%ld of them link errors), %zu "
       "open at a back-end loss", falls.loss_statuses.size(), falls.front_losses, falls.back_losses,
       long(falls.loss_statuses.size()) - wrong, link_errors, falls.open_at_back_loss.size());
  info("falls: %ld records made, %ld of them with a fall uncovered; %ld matched at the pins, %ld of those made with a fall "
       "uncovered; %ld lost with the link and %ld dropped, %ld left unmatched at the end",
       falls.records, falls.dead, falls.matched, falls.dead_sent, falls.lost_live, falls.lost_dead, waiting);
  info("falls: %ld exchanges opened with both links up, %ld ended with ST_GOOD", falls.normal_opened, falls.normal_good);
  return int(falls.normal_good);
}

// Of the exchanges open when the far end stopped its clock: how many there were, how many are
// still open, and how many ended with ST_LINK_ERROR or with another status.
int tb_stop_open(int link, const char* what) {
  std::string w = what;
  long open = 0, link_errors = 0, other = 0;
  for (uint16_t ox : open_at_stop[link]) {
    if (channel->open.count(ox)) {
      open++;
      continue;
    }
    auto code = channel->final_code.find(ox);
    if (code != channel->final_code.end() && code->second == ST_LINK_ERROR) {
      link_errors++;
    } else if (++other <= 5) {
      info("channel: OX_ID %04X, open at the %s far-end reset, ended with status %d", ox, link ? "back-end" : "front",
           code != channel->final_code.end() ? code->second : -1);
    }
  }
  if (w == "count") return int(open_at_stop[link].size());
  if (w == "open") return int(open);
  if (w == "link_error") return int(link_errors);
  if (w == "other") return int(other);
  fail("testbench: unknown field %s of the exchanges open at a far-end reset", what);
  return -1;
}

int tb_killing(int link) { return links[link]->kill_pending || links[link]->stopped ? 1 : 0; }

void tb_release_held() { channel->release_held(); }

// A FIRST command seen crossing fr_iu reached the engine, so its exchange is owed a status even
// if its frame was unacknowledged at a front loss.
void tb_first_taken(int ox) {
  auto it = channel->open.find(uint16_t(ox));
  if (it == channel->open.end()) return;
  it->second.engine_took = true;
  info("testbench: FIRST command of OX_ID %04X taken at fr_iu", ox);
}

// Events belong to the old handle until both links have dropped, because frames the engine
// sent before its reset can still arrive. The old handle's end-of-test checks then lapse.
void tb_engine_reset() {
  engine_reset_armed = true;
  info("testbench: engine reset requested, %zu exchanges open", channel->open.size());
}

// The testbench itself reset an endpoint, so the engine may act on the loss before the far
// end sees any sign of it at the pins.
void tb_declare_loss(int link) {
  links[link]->declared_down = true;
  model_link(link, false);
  if (link == 1 && channel) channel->back_link(false);
}

double tb_stat(const char* key) {
  std::string k = key;
  double extra = 0;
  if (defect_stat(k, extra)) return extra;
  Link& front = *links[0];
  Link& back = *links[1];
  if (k == "engine_epoch") return double(engine_epoch);
  if (k == "path_start") return probe.last_start;
  if (k == "path_dispatch") return probe.last_dispatch;
  if (k == "first_overtaken") return double(first_overtaken);
  if (k == "first_rxid") return double(channel->first_rxid);
  if (k == "slow_done") return backend->slow_done_ns;
  if (k == "front_up_time") return front.last_up_ns;
  if (k == "front_stop") return front.stop_ns;
  if (k == "front_first_headers") return double(front.first_headers);
  if (k == "back_first_headers") return double(back.first_headers);
  if (k == "front_first_header") return double(front.first_header_worst);
  if (k == "back_first_header") return double(back.first_header_worst);
  if (k == "front_header_gap") return double(front.header_gap_worst);
  if (k == "back_header_gap") return double(back.header_gap_worst);
  if (k == "back_stop") return back.stop_ns;
  if (k == "status_discarded") return double(front.status_discarded);
  if (k == "kills_midframe") return double(front.kills_midframe + back.kills_midframe);
  if (k == "retrains") return double(front.retrains);
  if (k == "front_falls") return double(front_falls);
  if (k == "statuses") {
    long total = 0;
    for (long s : channel->statuses) total += s;
    return double(total);
  }
  if (k == "busy") return double(channel->statuses[ST_BUSY]);
  if (k == "good") return double(channel->statuses[ST_GOOD]);
  if (k == "link_error") return double(channel->statuses[ST_LINK_ERROR]);
  if (k == "unit_check") return double(channel->statuses[ST_UNIT_CHECK]);
  if (k == "protocol") return double(channel->statuses[ST_PROTOCOL]);
  if (k == "duplicates_sent") return double(channel->duplicates_sent);
  if (k == "aborted") return double(channel->statuses[ST_ABORTED]);
  if (k == "retries") return double(channel->retries);
  if (k == "credits") return double(channel->credits);
  if (k == "over_sent") return double(channel->over_sent);
  if (k == "edge_full") return double(channel->edge_full);
  if (k == "dispatches") return double(backend->dispatches);
  if (k == "completions") return double(backend->completions);
  if (k == "abort_records") return double(backend->abort_records);
  if (k == "cs_retry") return double(backend->cs_count[CS_RETRY]);
  if (k == "cs_error") return double(backend->cs_count[CS_ERROR]);
  if (k == "cs_aborted") return double(backend->cs_count[CS_ABORTED]);
  if (k == "generated") return double(channel->generated);
  if (k == "replays") return double(front.replayed + back.replayed);
  if (k == "naks_received") return double(front.naks_received + back.naks_received);
  if (k == "timeouts") return double(front.timeouts + back.timeouts);
  if (k == "injected") return double(front.injected + back.injected);
  if (k == "xoff_back") return double(back.xoff_beats_own);
  if (k == "xoff_front_peer") return double(front.xoff_beats_peer);
  if (k == "front_downs") return double(front.downs);
  if (k == "last_dispatch_ns") return probe.latency_times.empty() ? -1.0 : probe.latency_times.back();
  if (k == "last_ready_ns")
    return probe.latency_times.empty() ? -1.0 : probe.latency_times.back() - probe.own_latencies.back();
  if (k == "back_downs") return double(back.downs);
  if (k == "front_naks") return double(front.naks_received);
  if (k == "back_naks") return double(back.naks_received);
  if (k == "front_injected") return double(front.injected);
  if (k == "back_injected") return double(back.injected);
  if (k == "front_crc_only") return double(front.injected_crc);
  if (k == "back_crc_only") return double(back.injected_crc);
  if (k == "dut_bad_frames") return double(front.dut_bad_frames + back.dut_bad_frames);
  fail("testbench: unknown statistic %s", key);
  return 0;
}

// End-of-test checks: the channel's own, then the reference model's.
int tb_finish(const char* test) {
  channel->finish_checks();
  if (backend->pending() != 0)
    fail("back-end: %zu records or completions still pending at the end", backend->pending());
  for (Link* link : links) {
    if (!link->bad_pending.empty()) fail("%s: bad frame from the engine at %.1f ns: %s", link->name(), link->bad_pending_ns, link->bad_pending.c_str());
  }
  if (plant == "crc" && !links[0]->plant_applied) fail("testbench: planted CRC fault was never applied");
  model_tap_check(backend->dispatches);
  int rc = fm_final(model_handle);
  if (rc != 0 && model_refusals == 0) fail("reference model end-of-test check: %s", fm_error(model_handle));
  else if (rc != 0) error_count++;
  long long ccws = 0, dispatches = 0, statuses = 0, credits = 0;
  fm_stats(model_handle, &ccws, &dispatches, &statuses, &credits);
  std::printf("summary %s: exchanges %ld (silent %ld, forgotten %ld, second endings %ld), statuses good %ld "
              "unit_check %ld busy %ld link_error %ld aborted %ld protocol %ld context %ld\n",
              test, channel->generated, channel->silent, channel->forgotten, channel->second_endings, channel->statuses[ST_GOOD],
              channel->statuses[ST_UNIT_CHECK], channel->statuses[ST_BUSY], channel->statuses[ST_LINK_ERROR],
              channel->statuses[ST_ABORTED], channel->statuses[ST_PROTOCOL], channel->statuses[ST_CONTEXT]);
  std::printf("summary %s: dispatches %ld, abort records %ld, completions ok %ld error %ld retry %ld aborted %ld, "
              "credits %ld, retry IUs %ld\n",
              test, backend->dispatches, backend->abort_records, backend->cs_count[CS_OK], backend->cs_count[CS_ERROR],
              backend->cs_count[CS_RETRY], backend->cs_count[CS_ABORTED], channel->credits, channel->retries);
  std::printf("summary %s: model ccws %lld dispatches %lld statuses %lld credits %lld\n", test, ccws, dispatches,
              statuses, credits);
  for (Link* link : links)
    std::printf("summary %s: %s link frames %ld (IU %ld, replayed %ld, acknowledged %ld, unacknowledged %zu), "
                "accepted %ld, discarded %ld, NAK sent %ld received %ld, timeouts %ld, injected %ld, downs %ld\n",
                test, link->name(), link->frames_sent, link->iu_first, link->replayed, link->acked, link->unacked.size(),
                link->accepted, link->discarded, link->naks_sent, link->naks_received, link->timeouts, link->injected,
                link->downs);
  return error_count;
}

void tb_rate_mark(int end) {
  if (end) rate_end_ns = now_ns;
  else rate_begin_ns = now_ns;
  (end ? offered_end : offered_begin) = channel->commands_sent;
  if (!profile.active) return;
  if (end) {
    if (!profile.measuring) fail("rate profile: window ended before its settling time was over");
    rate_snapshot(1);
    rate_window_end();
  } else {
    profile.begin_ns = now_ns + RATE_SETTLE_NS;
  }
}

// A profile run writes every figure of its window and leaves the judgement to the parser,
// so it fails here only on the checks of the models, and in the link-loss mix at the rated
// load on a CCW clear of link-down time over 2 us.
static void rate_profile_report(const char* path) {
  std::string file = path;
  size_t slash = file.rfind('/');
  file = (slash == std::string::npos ? std::string(".") : file.substr(0, slash)) + "/rate-" +
         (variant ? "tape" : "disk") + "-" + profile.name + ".txt";
  FILE* out = std::fopen(file.c_str(), "w");
  if (!out) {
    fail("testbench: cannot write %s", file.c_str());
    return;
  }
  long counted = 0;
  for (double t : probe.dispatch_times) counted += (t >= rate_begin_ns && t < rate_end_ns) ? 1 : 0;
  std::vector<double> lat;
  for (size_t i = 0; i < probe.latencies.size(); i++)
    if (probe.latency_times[i] >= rate_begin_ns && probe.latency_times[i] < rate_end_ns) lat.push_back(probe.latencies[i]);
  double window_ns = rate_end_ns - rate_begin_ns;
  double window_us = window_ns / 1000.0;
  double rate = window_ns > 0 ? double(counted) / (window_ns * 1e-9) : 0;
  long over = 0;
  for (double v : lat) over += v > 2000.0 ? 1 : 0;
  double worst = lat.empty() ? 0.0 : *std::max_element(lat.begin(), lat.end());
  auto percent = [](long part, long whole) { return whole > 0 ? 100.0 * double(part) / double(whole) : 0.0; };
  long opened = profile.opened[0] + profile.opened[1] + profile.opened[2] + profile.opened[3];

  std::fprintf(out, "variant %s\n", variant ? "tape" : "disk");
  std::fprintf(out, "run %s\n", profile.name.c_str());
  std::fprintf(out, "mix %s\n", profile.mix.c_str());
  std::fprintf(out, "chains %s (1 to %d CCWs)\n", profile.chains.c_str(), channel->chain_max);
  std::fprintf(out, "load %s\n", profile.load.c_str());
  std::fprintf(out, "round trip %.1f us\n", profile.round_trip_us);
  std::fprintf(out, "window %.1f us to %.1f us\n", rate_begin_ns / 1000.0, rate_end_ns / 1000.0);
  std::fprintf(out, "exchanges opened %ld (slices %ld %ld %ld %ld)\n", opened, profile.opened[0], profile.opened[1],
               profile.opened[2], profile.opened[3]);
  std::fprintf(out, "dispatches %ld\n", counted);
  std::fprintf(out, "rate %.3f M CCWs/s\n", rate / 1e6);
  std::fprintf(out, "offered %.3f M commands/s\n", window_ns > 0 ? double(offered_end - offered_begin) / (window_ns * 1e-9) / 1e6 : 0.0);
  long loss_commands = 0, loss_dispatches = 0;
  for (double t : probe.loss_commands) loss_commands += (t >= rate_begin_ns && t < rate_end_ns) ? 1 : 0;
  for (double t : probe.loss_dispatches) loss_dispatches += (t >= rate_begin_ns && t < rate_end_ns) ? 1 : 0;
  std::fprintf(out, "exchanges ended by a link loss: commands %ld, dispatches %ld; the others offered %ld, dispatched %ld\n",
               loss_commands, loss_dispatches, offered_end - offered_begin - loss_commands, counted - loss_dispatches);
  std::fprintf(out, "latency samples %zu\n", lat.size());
  std::fprintf(out, "latency p50 %.1f ns\n", percentile(lat, 0.5));
  std::fprintf(out, "latency p99 %.1f ns\n", percentile(lat, 0.99));
  std::fprintf(out, "latency max %.1f ns\n", worst);
  std::fprintf(out, "latency over 2 us %ld\n", over);
  long own_over = 0;
  double own_worst = 0;
  for (size_t i = 0; i < probe.own_latencies.size(); i++) {
    if (probe.latency_times[i] < rate_begin_ns || probe.latency_times[i] >= rate_end_ns) continue;
    own_over += probe.own_latencies[i] > 2000.0 ? 1 : 0;
    own_worst = std::max(own_worst, probe.own_latencies[i]);
  }
  std::fprintf(out, "from own frames: max %.1f ns, over 2 us %ld\n", own_worst, own_over);
  std::fprintf(out, "front XOFF %.1f us (%.2f%%)\n", profile.front_xoff * BEAT_NS / 1000.0,
               percent(profile.front_xoff, profile.front_beats));
  std::fprintf(out, "back-end XOFF %.1f us (%.2f%%)\n", profile.back_xoff * BEAT_NS / 1000.0,
               percent(profile.back_xoff, profile.back_beats));
  std::fprintf(out, "front link in busy %.2f%%, IU frames %.2f%%\n", percent(profile.front_busy, profile.front_beats),
               percent(profile.front_iu, profile.front_beats));
  std::fprintf(out, "back-end link in busy %.2f%%\n", percent(profile.back_busy, profile.back_beats));
  std::fprintf(out, "retries %ld (%.2f%% of dispatches), errors %ld\n", profile.retries, percent(profile.retries, profile.dispatches),
               profile.errors);
  std::fprintf(out, "retries during back-end XOFF %ld\n", profile.retries_in_xoff);
  std::fprintf(out, "link losses front %ld back %ld\n", profile.front_downs, profile.back_downs);
  std::fprintf(out, "both links up %.1f us, rate %.3f M CCWs/s\n", profile.up_ns / 1000.0,
               profile.up_ns > 0 ? double(counted) / (profile.up_ns * 1e-9) / 1e6 : 0.0);
  auto clear_of_losses = [](double start, double end) {
    for (auto& gap : profile.down)
      if (gap.first < end && gap.second > start) return false;
    return true;
  };
  // Spans start and end in order, so only the first one ending after the start can overlap.
  auto clear_of_xoff = [](double start, double end) {
    const auto& spans = links[1]->xoff_spans;
    auto span = std::upper_bound(spans.begin(), spans.end(), start,
                                 [](double t, const std::pair<double, double>& s) { return t < s.second; });
    return span == spans.end() || span->first >= end;
  };
  auto judged = [&](double start, double end) { return clear_of_losses(start, end) && clear_of_xoff(start, end); };
  auto xoff_time = [](double start, double end) {
    const auto& spans = links[1]->xoff_spans;
    double total = 0, from = start;
    auto span = std::upper_bound(spans.begin(), spans.end(), start,
                                 [](double t, const std::pair<double, double>& s) { return t < s.second; });
    for (; span != spans.end() && span->first < end; ++span) {
      double low = std::max(from, span->first), high = std::min(end, span->second);
      if (high > low) total += high - low, from = high;
    }
    return total;
  };
  long clear = 0, clear_over = 0, judged_samples = 0, judged_over = 0, less_over = 0;
  double clear_worst = 0, judged_worst = 0, less_worst = 0;
  for (size_t i = 0; i < probe.latencies.size(); i++) {
    double end = probe.latency_times[i], start = end - probe.latencies[i];
    if (end < rate_begin_ns || end >= rate_end_ns || !clear_of_losses(start, end)) continue;
    clear++;
    clear_over += probe.latencies[i] > 2000.0 ? 1 : 0;
    clear_worst = std::max(clear_worst, probe.latencies[i]);
    double less = probe.latencies[i] - xoff_time(start, end);
    less_over += less > 2000.0 ? 1 : 0;
    less_worst = std::max(less_worst, less);
    if (!clear_of_xoff(start, end)) continue;
    judged_samples++;
    judged_over += probe.latencies[i] > 2000.0 ? 1 : 0;
    judged_worst = std::max(judged_worst, probe.latencies[i]);
  }
  std::fprintf(out, "clear of link-down time: samples %ld, max %.1f ns, over 2 us %ld\n", clear, clear_worst, clear_over);
  std::fprintf(out, "clear of back-end XOFF and link-down time: samples %ld, max %.1f ns, over 2 us %ld\n", judged_samples,
               judged_worst, judged_over);
  std::fprintf(out, "less back-end XOFF time: samples %ld, max %.1f ns, over 2 us %ld\n", clear, less_worst, less_over);

  // The parser draws the judged CCWs over 2 us again from these lines, so a run with back-end
  // XOFF lists its spans and every CCW over 2 us clear of link-down time.
  const auto& spans = links[1]->xoff_spans;
  std::vector<std::pair<double, double>> listed;
  for (size_t i = 0; i < probe.latencies.size() && !spans.empty(); i++) {
    double end = probe.latency_times[i], start = end - probe.latencies[i];
    if (end >= rate_begin_ns && end < rate_end_ns && probe.latencies[i] > 2000.0 && clear_of_losses(start, end))
      listed.push_back({start, end});
  }
  std::fprintf(out, "back-end XOFF spans %zu, CCWs listed %zu\n", spans.size(), listed.size());
  for (const auto& span : spans) {
    if (span.second < 1e300) std::fprintf(out, "back-end XOFF span %.1f ns to %.1f ns\n", span.first, span.second);
    else std::fprintf(out, "back-end XOFF span %.1f ns, still on\n", span.first);
  }
  for (const auto& ccw : listed) std::fprintf(out, "CCW over 2 us: start %.1f ns, dispatch %.1f ns\n", ccw.first, ccw.second);
  // Nothing is queued for a link's return, so at the rated load a CCW clear of link-down time
  // misses 2 us only if the engine kept traffic of an outage.
  if (profile.mix == "linkloss" && profile.load == "rated" && clear_over > 0)
    fail("rate profile %s: %ld CCWs clear of link-down time over 2 us, worst %.1f ns", profile.name.c_str(), clear_over,
         clear_worst);

  // WAIT ANALYSIS OF THE JUDGED CCWS
  long needed_over = 0;
  double needed_worst = 0;
  for (size_t i = 0; i < waits.needed_latencies.size(); i++) {
    double end = probe.latency_times[i];
    if (end < rate_begin_ns || end >= rate_end_ns || !judged(end - probe.latencies[i], end)) continue;
    needed_over += waits.needed_latencies[i] > 2000.0 ? 1 : 0;
    needed_worst = std::max(needed_worst, waits.needed_latencies[i]);
  }
  std::fprintf(out, "from the last IU needed: max %.1f ns, over 2 us %ld\n", needed_worst, needed_over);
  long behind_other = 0, behind_device = 0, neither = 0;
  double slow_clocks_mean = 0, slow_lag_mean = 0, slow_lag_max = 0;
  long slow_clocks_least = -1, slow_counted = 0, slow_clocked = 0;
  const WaitAnalysis::Sample* worst_sample = nullptr;
  double since_return_min[2] = {1e300, 1e300}, since_return_max[2] = {}, return_worst[2] = {};
  long after_return[2] = {};
  for (const auto& sample : waits.slow) {
    if (sample.dispatched < rate_begin_ns || sample.dispatched >= rate_end_ns || !judged(sample.start, sample.dispatched))
      continue;
    if (sample.needed > sample.start + 0.5) behind_other++;
    else if (sample.ahead > 0) behind_device++;
    else neither++;
    slow_counted++;
    slow_lag_mean += sample.lag - waits.least_lag;
    slow_lag_max = std::max(slow_lag_max, sample.lag - waits.least_lag);
    if (sample.clocks >= 0) {
      slow_clocked++;
      slow_clocks_mean += double(sample.clocks);
      slow_clocks_least = slow_clocks_least < 0 ? sample.clocks : std::min(slow_clocks_least, sample.clocks);
    }
    if (!worst_sample || sample.dispatched - sample.start > worst_sample->dispatched - worst_sample->start) worst_sample = &sample;
    for (size_t d = profile.down.size(); d-- > 0;) {
      if (profile.down[d].second > sample.start) continue;
      int l = profile.down_link[d];
      since_return_min[l] = std::min(since_return_min[l], sample.start - profile.down[d].second);
      since_return_max[l] = std::max(since_return_max[l], sample.start - profile.down[d].second);
      return_worst[l] = std::max(return_worst[l], sample.dispatched - sample.start);
      after_return[l]++;
      break;
    }
  }
  if (slow_counted) slow_lag_mean /= double(slow_counted);
  if (slow_clocked) slow_clocks_mean /= double(slow_clocked);
  std::fprintf(out, "over 2 us: behind a later IU of another exchange %ld, behind earlier CCWs of the device %ld, neither %ld\n",
               behind_other, behind_device, neither);
  std::fprintf(out, "over 2 us: engine clocks since the device's record before, mean %.1f, least %ld; record to pins over the least, mean %.1f max %.1f ns\n",
               slow_clocks_mean, slow_clocks_least, slow_lag_mean, slow_lag_max);
  if (worst_sample)
    std::fprintf(out, "worst: OX_ID %04X k %d device %d, own %.1f ns, rule %.1f ns, needed %.1f ns, %d dispatches of the device ahead, "
                 "gap %.1f ns, %ld clocks, record to pins %.1f ns over the least\n",
                 worst_sample->ox, worst_sample->k, worst_sample->device, worst_sample->dispatched - worst_sample->own,
                 worst_sample->dispatched - worst_sample->start, worst_sample->dispatched - worst_sample->needed,
                 worst_sample->ahead, worst_sample->gap, worst_sample->clocks, worst_sample->lag - waits.least_lag);
  else
    std::fprintf(out, "worst: none over 2 us\n");
  for (int l = 0; l < 2; l++)
    std::fprintf(out, "over 2 us after a %s return %ld, max %.1f ns, arrived %.1f to %.1f us after it\n", l ? "back-end" : "front",
                 after_return[l], return_worst[l], after_return[l] ? since_return_min[l] / 1000.0 : 0.0, since_return_max[l] / 1000.0);
  for (int l = 0; l < 2; l++) {
    const auto& backlog = profile.return_backlog[l];
    const auto& drain = profile.return_drain_us[l];
    double backlog_mean = 0, drain_mean = 0, drain_max = 0;
    long backlog_max = 0;
    for (long b : backlog) backlog_mean += double(b) / double(backlog.size()), backlog_max = std::max(backlog_max, b);
    for (double d : drain) drain_mean += d / double(drain.size()), drain_max = std::max(drain_max, d);
    std::fprintf(out, "%s returns %zu: backlog mean %.0f max %ld CCWs, below %ld after mean %.1f max %.1f us (%zu drained)\n",
                 l ? "back-end" : "front", backlog.size(), backlog_mean, backlog_max, RateProfile::DRAINED, drain_mean, drain_max,
                 drain.size());
  }
  rate_counter_section(out);
  std::fprintf(out, "histogram (100 ns bins)\n");
  std::map<int, long> bins;
  for (double v : lat) bins[int(v / 100.0)]++;
  for (auto& b : bins) std::fprintf(out, "  %5d-%5d ns %ld\n", b.first * 100, b.first * 100 + 100, b.second);
  std::fclose(out);
  std::printf("rate %s: %.3f M CCWs/s over %.1f us, latency p99 %.1f ns, max %.1f ns, %zu samples\n", profile.name.c_str(),
              rate / 1e6, window_us, percentile(lat, 0.99), worst, lat.size());
}

// Rate over a fixed window of offered load, so a stalled engine shows as a low rate, and
// latency over every dispatch of the run. Fails the test when a target is missed.
void tb_rate_report(const char* path, const char* mix) {
  if (profile.active) {
    rate_profile_report(path);
    return;
  }
  FILE* out = std::fopen(path, "w");
  if (!out) {
    fail("testbench: cannot write %s", path);
    return;
  }
  long counted = 0;
  for (double t : probe.dispatch_times) counted += (t >= rate_begin_ns && t < rate_end_ns) ? 1 : 0;
  double window_ns = rate_end_ns - rate_begin_ns;
  double rate = window_ns > 0 ? double(counted) / (window_ns * 1e-9) : 0;
  const auto& lat = probe.latencies;
  long over = 0;
  for (double v : lat) over += v > 2000.0 ? 1 : 0;
  double p99 = percentile(lat, 0.99);
  double worst = lat.empty() ? 0.0 : *std::max_element(lat.begin(), lat.end());
  std::fprintf(out, "variant %s\nmix %s\n", variant ? "tape" : "disk", mix);
  std::fprintf(out, "window %.1f us to %.1f us\n", rate_begin_ns / 1000.0, rate_end_ns / 1000.0);
  std::fprintf(out, "dispatches in window %ld, in run %zu\n", counted, probe.dispatch_times.size());
  std::fprintf(out, "rate %.3f M CCWs/s (target 6.000)\n", rate / 1e6);
  std::fprintf(out, "latency samples %zu\n", lat.size());
  std::fprintf(out, "latency p50 %.1f ns\nlatency p90 %.1f ns\nlatency p99 %.1f ns\nlatency max %.1f ns (target 2000)\n",
               percentile(lat, 0.5), percentile(lat, 0.9), p99, worst);
  std::fprintf(out, "latency over 2 us %ld\n", over);
  std::fprintf(out, "back-end XOFF beats %ld\n", links[1]->xoff_beats_own);
  rate_counter_section(out);
  std::fprintf(out, "histogram (100 ns bins)\n");
  std::map<int, long> bins;
  for (double v : lat) bins[int(v / 100.0)]++;
  for (auto& b : bins) std::fprintf(out, "  %5d-%5d ns %ld\n", b.first * 100, b.first * 100 + 100, b.second);
  std::fclose(out);
  std::printf("rate %s: %.3f M CCWs/s over %.1f us, latency p99 %.1f ns, max %.1f ns, %zu samples\n", mix, rate / 1e6,
              window_ns / 1000.0, p99, worst, lat.size());
  // A paced run offers exactly 6 M commands a second, so its window can hold one command less
  // than 6 M/s, and it is judged against what the channel offered in the same window.
  long offered = offered_end - offered_begin;
  std::printf("rate %s: %ld dispatches against %ld commands offered in the window\n", mix, counted, offered);
  if (channel->pace_per_us > 0) {
    if (double(offered) < 0.995 * channel->pace_per_us * window_ns / 1000.0)
      fail("channel offered %ld commands in the window, below the paced %.0f", offered, channel->pace_per_us * window_ns / 1000.0);
    if (double(counted) < 0.995 * double(offered)) fail("%ld dispatches in the window against %ld commands offered", counted, offered);
  } else if (rate < 6e6) {
    fail("rate %.3f M CCWs/s is below the 6 M CCWs/s target", rate / 1e6);
  }
  if (worst > 2000.0) fail("latency maximum %.1f ns is above the 2 us target", worst);
  if (links[1]->xoff_beats_own > 0) fail("back-end XOFF was asserted, so the latency includes far-end waits");
}

}  // extern "C"

// DPI EXPORTS OF THE RATE RUN COUNTERS
extern "C" {

// Called after the register domain reset that zeroed every counter, before any traffic.
void tb_rate_counters_begin(int trace_write) {
  rate_counters = RateCounters();
  rate_counters.started = true;
  rate_counters.base = testbench_counts();
  rate_counters.trace_start = uint32_t(trace_write) & (TRACE_RING - 1);
  trace_seen = TraceSeen();
  trace_seen.active = true;
}

int tb_rate_register(int index) { return index < REGISTER_COUNTERS ? register_counters[index].address : -1; }

void tb_rate_register_value(int index, int value) {
  if (index < 0 || index >= REGISTER_COUNTERS) return;
  rate_counters.values[index] = uint32_t(value);
  rate_counters.have[index] = true;
  rate_counters.read = true;
}

void tb_rate_trace_end(int trace_write) {
  rate_counters.trace_end = uint32_t(trace_write) & (TRACE_RING - 1);
  rate_counters.trace_read = true;
  plan_trace_fetch();
}

int tb_rate_trace_index(int index) {
  return index < int(rate_counters.plan.size()) ? int(rate_counters.plan[size_t(index)]) : -1;
}

void tb_rate_trace_word(int index, int low, int high) {
  rate_counters.words[uint32_t(index)] = uint64_t(uint32_t(high)) << 32 | uint32_t(low);
}

}  // extern "C"
