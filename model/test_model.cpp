#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "ficon_model_dpi.h"
#include "scenario.hpp"
#include "trace_fuzz.hpp"

namespace {

struct Test {
  const char* name;
  std::function<std::string()> body;  // empty string on success
};

// Runs a scenario and checks whether the file passes and what its detail says
// These scenarios were written at W = 4 with 8 windows a slice, so they say so
// unless they name their own sizes.
std::string scenario(const std::string& text, bool passes, const std::string& detail) {
  ficon::Scenario runner;
  bool sized = text.find("window ") != std::string::npos || text.find("windows ") != std::string::npos;
  ficon::ScenarioResult result = runner.run(sized ? text : "window 4\nwindows 8\n" + text);
  if (result.passed != passes)
    return std::string("scenario ") + (result.passed ? "passed" : "failed") + ": " + result.detail;
  if (result.detail.find(detail) == std::string::npos)
    return "detail '" + result.detail + "' lacks '" + detail + "'";
  return "";
}

const char* chain_two =
    "variant disk\n"
    "cmd ox=0x10 dev=8 k=0 first cc\n"
    "credit ox=0x10 limit=4 rx=0x001\n"
    "cmd ox=0x10 k=1\n"
    "dispatch ox=0x10 k=0\n"
    "dispatch ox=0x10 k=1\n"
    "cpl ox=0x10 k=0 cs=ok\n"
    "cpl ox=0x10 k=1 cs=ok\n";

std::string with(const std::string& tail) { return std::string(chain_two) + tail; }

// IU and record words as a testbench would pass them through DPI
struct Words {
  svBitVecVal word[10] = {};
};

Words command(uint32_t ox, uint32_t rx, uint32_t dev, uint32_t k, bool first, bool cc) {
  Words w;
  w.word[0] = (0x1u << 28) | (first ? 1u << 24 : 0) | (k << 8);
  w.word[1] = (ox << 16) | rx;
  w.word[2] = dev << 16;
  w.word[3] = (0x02u << 24) | (cc ? 1u << 22 : 0) | 64;
  w.word[4] = 0x100 + k;
  return w;
}

Words record(uint32_t ox, uint32_t rx, uint32_t dev, uint32_t k, uint32_t sequence, uint32_t ccw,
             uint32_t buffer) {
  Words w;
  w.word[0] = (0x1u << 28) | rx;
  w.word[1] = (dev << 16) | k;
  w.word[2] = ccw;
  w.word[3] = buffer;
  w.word[4] = ox << 16;
  w.word[5] = sequence;
  w.word[7] = 0xDEADBEEF;
  return w;
}

Words completion(uint32_t rx, uint32_t dev, uint32_t k) {
  Words w;
  w.word[0] = (0x1u << 28) | rx;
  w.word[1] = (dev << 16) | k;
  return w;
}

// DPI
std::string dpi_chain() {
  int h = fm_create(0, 4);
  if (h < 0) return "fm_create failed";
  Words c0 = command(0x44, 0xFFFF, 12, 0, true, true);
  Words c1 = command(0x44, 0x003, 12, 1, false, false);
  Words credit;
  credit.word[0] = (0x9u << 28) | (4u << 8);
  credit.word[1] = (0x44u << 16) | 0x003;
  Words status;
  status.word[0] = (0x8u << 28) | (1u << 8);
  status.word[1] = (0x44u << 16) | 0x003;
  status.word[3] = 12u << 16;
  int bad = 0;
  bad += fm_channel_iu(h, c0.word, 40);
  bad += fm_channel_outbound(h, credit.word, 8);
  bad += fm_channel_iu(h, c1.word, 40);
  bad += fm_backend_dispatch(h, record(0x44, 0x003, 12, 0, 0, c0.word[3], c0.word[4]).word);
  bad += fm_backend_dispatch(h, record(0x44, 0x003, 12, 1, 1, c1.word[3], c1.word[4]).word);
  bad += fm_backend_completion(h, completion(0x003, 12, 0).word);
  bad += fm_backend_completion(h, completion(0x003, 12, 1).word);
  bad += fm_channel_outbound(h, status.word, 16);
  bad += fm_final(h);
  if (bad) return std::string("violation: ") + fm_error(h);
  long long ccws, dispatches, statuses, credits;
  fm_stats(h, &ccws, &dispatches, &statuses, &credits);
  if (ccws != 2 || dispatches != 2 || statuses != 1 || credits != 1)
    return "stats " + std::to_string(ccws) + " " + std::to_string(dispatches) + " " +
           std::to_string(statuses) + " " + std::to_string(credits);
  return "";
}

std::string dpi_first_error_kept() {
  int h = fm_create(1, 4);
  Words c0 = command(0x45, 0xFFFF, 5, 0, true, false);
  fm_channel_iu(h, c0.word, 40);
  Words wrong = record(0x45, 0x401, 5, 0, 3, c0.word[3], c0.word[4]);
  if (fm_backend_dispatch(h, wrong.word) == 0) return "wrong sequence accepted";
  if (fm_backend_dispatch(h, record(0x99, 0x401, 5, 0, 0, 0, 0).word) == 0)
    return "unknown exchange accepted";
  if (std::strstr(fm_error(h), "word 5") == nullptr) return std::string("first error lost: ") + fm_error(h);
  return "";
}

// Front tap through DPI: a FIRST command on fr_iu before the fall is owed its status, a refusal
// discarded while the level is low is not, and a later status for it is refused.
std::string dpi_front_tap() {
  int h = fm_create(0, 4);
  fm_watch_front(h);
  fm_front_level(h, 1);
  Words a = command(0x60, 0xFFFF, 4, 0, true, false);
  Words b = command(0x61, 0xFFFF, 8, 0, true, false);
  int bad = 0;
  bad += fm_channel_iu(h, a.word, 40);
  bad += fm_channel_iu(h, b.word, 40);
  bad += fm_front_iu(h, a.word, 40);
  fm_front_link(h, 0);
  fm_front_level(h, 0);
  bad += fm_front_iu(h, b.word, 40);
  Words refused;
  refused.word[0] = (0x8u << 28) | (0x3u << 24);
  refused.word[1] = (0x61u << 16) | 0xFFFF;
  refused.word[3] = 8u << 16;
  bad += fm_park_status(h, refused.word, 1);
  fm_front_level(h, 1);
  fm_front_link(h, 1);
  if (bad) return std::string("violation: ") + fm_error(h);
  if (fm_status_owed(h, 0x60) != 1) return "status of 0x60 not owed";
  if (fm_status_owed(h, 0x61) != 0) return "status of 0x61 owed after its refusal was discarded";
  if (fm_final(h) == 0) return "missing status of 0x60 accepted";
  if (std::strstr(fm_error(h), "crossed fr_iu") == nullptr) return std::string("wrong error: ") + fm_error(h);
  int g = fm_create(0, 4);
  fm_watch_front(g);
  fm_front_level(g, 1);
  fm_channel_iu(g, b.word, 40);
  fm_front_iu(g, b.word, 40);
  fm_front_link(g, 0);
  fm_front_level(g, 0);
  fm_park_status(g, refused.word, 1);
  fm_front_level(g, 1);
  fm_front_link(g, 1);
  if (fm_channel_outbound(g, refused.word, 16) == 0) return "status after a discarded refusal accepted";
  return "";
}

std::string dpi_bad_handles() {
  if (fm_create(2, 4) >= 0) return "variant 2 accepted";
  if (fm_create(0, 0) >= 0) return "window 0 accepted";
  if (fm_final(12345) == 0) return "final on a bad handle passed";
  if (std::strstr(fm_error(-1), "handle") == nullptr) return "no text for a bad handle";
  return "";
}

std::string dpi_short_iu() {
  int h = fm_create(0, 4);
  Words c0 = command(0x46, 0xFFFF, 8, 0, true, false);
  if (fm_channel_iu(h, c0.word, 8) == 0) return "8-byte command accepted";
  if (std::strstr(fm_error(h), "input") == nullptr) return std::string("not an input error: ") + fm_error(h);
  return "";
}

Words status_iu(uint32_t ox, uint32_t rx, uint32_t dev, uint32_t code, uint32_t k, uint32_t sense) {
  Words w;
  w.word[0] = (0x8u << 28) | (code << 24) | (k << 8);
  w.word[1] = (ox << 16) | rx;
  w.word[2] = sense;
  w.word[3] = dev << 16;
  return w;
}

// ST_CONTEXT is refused unless the testbench has reported a context error that covers the exchange
std::string dpi_context_status() {
  Words c0 = command(0x51, 0xFFFF, 8, 0, true, false);
  Words good = status_iu(0x51, 0x002, 8, ficon::ST_CONTEXT, 0, 0xECC00002);
  Words abort_record;
  abort_record.word[0] = (0x2u << 28) | 0x002;
  abort_record.word[1] = 8u << 16;
  abort_record.word[4] = 0x51u << 16;
  Words aborted = completion(0x002, 8, 0);
  aborted.word[0] |= 0x3u << 24;

  int h = fm_create(0, 4);
  fm_channel_iu(h, c0.word, 40);
  fm_backend_dispatch(h, record(0x51, 0x002, 8, 0, 0, c0.word[3], c0.word[4]).word);
  if (fm_channel_outbound(h, good.word, 16) == 0) return "context status accepted without a context error";

  h = fm_create(0, 4);
  fm_channel_iu(h, c0.word, 40);
  fm_context_error(h, 1, 2);
  fm_backend_dispatch(h, record(0x51, 0x002, 8, 0, 0, c0.word[3], c0.word[4]).word);
  if (fm_channel_outbound(h, good.word, 16) == 0) return "context status of slice 1 accepted for slice 0";

  h = fm_create(0, 4);
  fm_channel_iu(h, c0.word, 40);
  fm_context_error(h, 0, 2);
  fm_backend_dispatch(h, record(0x51, 0x002, 8, 0, 0, c0.word[3], c0.word[4]).word);
  Words wrong = status_iu(0x51, 0x002, 8, ficon::ST_CONTEXT, 0, 0xECC00003);
  if (fm_channel_outbound(h, wrong.word, 16) == 0) return "context status with the wrong sense accepted";

  h = fm_create(0, 4);
  fm_channel_iu(h, c0.word, 40);
  fm_context_error(h, 0, 2);
  int bad = 0;
  bad += fm_backend_dispatch(h, record(0x51, 0x002, 8, 0, 0, c0.word[3], c0.word[4]).word);
  bad += fm_channel_outbound(h, good.word, 16);
  bad += fm_backend_dispatch(h, abort_record.word);
  bad += fm_backend_completion(h, aborted.word);
  bad += fm_final(h);
  if (bad) return std::string("context ending refused: ") + fm_error(h);

  // An exchange opened after the recovery is done gets no such allowance
  fm_context_done(h, 0);
  Words c1 = command(0x52, 0xFFFF, 12, 0, true, false);
  fm_channel_iu(h, c1.word, 40);
  Words late = status_iu(0x52, 0x003, 12, ficon::ST_CONTEXT, 0, 0xECC00002);
  if (fm_channel_outbound(h, late.word, 16) == 0) return "context status accepted after context_done";
  return "";
}

// A DEV error lets the next record of each device of the slice carry any sequence number, and a
// park error lets the parked exchange end with RX_ID 16'hFFFF
std::string dpi_context_sequence_and_park() {
  int h = fm_create(0, 4);
  Words c0 = command(0x53, 0xFFFF, 8, 0, true, false);
  fm_channel_iu(h, c0.word, 40);
  if (fm_backend_dispatch(h, record(0x53, 0x002, 8, 0, 7, c0.word[3], c0.word[4]).word) == 0)
    return "sequence 7 accepted without a DEV error";
  h = fm_create(0, 4);
  fm_channel_iu(h, c0.word, 40);
  fm_context_error(h, 0, 1);
  if (fm_backend_dispatch(h, record(0x53, 0x002, 8, 0, 7, c0.word[3], c0.word[4]).word) != 0)
    return std::string("sequence after a DEV error refused: ") + fm_error(h);

  h = fm_create(0, 4);
  Words p0 = command(0x54, 0xFFFF, 9, 0, true, false);
  fm_channel_iu(h, p0.word, 40);
  Words parked = status_iu(0x54, 0xFFFF, 9, ficon::ST_CONTEXT, 0, 0xECC0000C);
  if (fm_channel_outbound(h, parked.word, 16) == 0) return "parked context status accepted without a park error";
  h = fm_create(0, 4);
  fm_channel_iu(h, p0.word, 40);
  fm_context_exchange(h, 0x54, 0x0C);
  if (fm_channel_outbound(h, parked.word, 16) != 0 || fm_final(h) != 0)
    return std::string("parked context status refused: ") + fm_error(h);
  return "";
}

// Many three-CCW chains on device 0, eight in flight, slots reused in turn
std::string hot_spot_run() {
  ficon::Sizes sizes;
  sizes.window = 4;
  sizes.windows = 8;
  ficon::FiconModel model(0, sizes);
  const int exchanges = 20000, in_flight = 8;
  uint32_t sequence = 0;
  auto rx = [](int i) { return static_cast<uint32_t>(i % 64); };
  auto ox = [](int i) { return static_cast<uint32_t>(0x100 + i % 4096); };
  auto cmd = [&](int i, uint32_t k, bool first) {
    uint32_t w[10] = {};
    w[0] = (0x1u << 28) | (first ? 1u << 24 : 0) | (k << 8) | (first ? 0 : rx(i) % 8);
    w[1] = (ox(i) << 16) | (first ? 0xFFFF : rx(i));
    w[3] = (0x02u << 24) | (k < 2 ? 1u << 22 : 0) | k;
    w[4] = static_cast<uint32_t>(i);
    return model.channel_iu(w, 40);
  };
  auto dispatch = [&](int i, uint32_t k) {
    uint32_t w[8] = {};
    w[0] = (0x1u << 28) | rx(i);
    w[1] = k;
    w[2] = (0x02u << 24) | (k < 2 ? 1u << 22 : 0) | k;
    w[3] = static_cast<uint32_t>(i);
    w[4] = ox(i) << 16;
    w[5] = sequence++;
    return model.backend_record(w);
  };
  auto complete = [&](int i, uint32_t k) {
    uint32_t w[3] = {(0x1u << 28) | rx(i), k, 0};
    return model.backend_completion(w);
  };
  auto outbound = [&](int i, uint32_t type, uint32_t field, int bytes) {
    uint32_t w[4] = {};
    w[0] = (type << 28) | (type == 0x9 ? (field << 8) | rx(i) % 8 : field << 8);
    w[1] = (ox(i) << 16) | rx(i);
    return model.channel_outbound(w, bytes);
  };

  // Exchange i starts when exchange i - 8 has ended, so windows and slots are free
  for (int step = 0; step < exchanges + in_flight; ++step) {
    int i = step;
    if (i < exchanges) {
      if (!cmd(i, 0, true) || !outbound(i, 0x9, 4, 8) || !cmd(i, 1, false) || !cmd(i, 2, false))
        return "start of exchange " + std::to_string(i) + ": " + model.last_error();
    }
    int j = step - in_flight / 2;
    if (j >= 0 && j < exchanges) {
      for (uint32_t k = 0; k < 3; ++k)
        if (!dispatch(j, k)) return "dispatch of exchange " + std::to_string(j) + ": " + model.last_error();
    }
    int e = step - in_flight;
    if (e >= 0) {
      for (uint32_t k = 0; k < 3; ++k)
        if (!complete(e, k)) return "completion of exchange " + std::to_string(e) + ": " + model.last_error();
      if (!outbound(e, 0x8, 2, 16)) return "status of exchange " + std::to_string(e) + ": " + model.last_error();
    }
  }
  if (!model.final_check()) return model.last_error();
  if (model.dispatches() != 3LL * exchanges) return "dispatch count " + std::to_string(model.dispatches());
  return "";
}

std::string reproducer_dir;

// Random legal runs of an emulated engine; every one must pass the model. A failing run is
// written out as a scenario that replays it.
std::string fuzz_many(ficon::FuzzConfig config, int runs) {
  for (int i = 0; i < runs; ++i) {
    config.seed = static_cast<unsigned>(1000 + i);
    std::string why = ficon::fuzz_run(config);
    if (why.empty()) continue;
    std::string where;
    if (!reproducer_dir.empty()) {
      std::string transcript;
      config.transcript = &transcript;
      ficon::fuzz_run(config);
      where = reproducer_dir + "/fuzz-" + std::to_string(config.variant) + "-" + std::to_string(config.seed) + ".scn";
      if (FILE* file = std::fopen(where.c_str(), "w")) {
        std::fprintf(file, "variant %s\nslots %d\npark %d\nackslack %d\nwatch dispatch\nwatch backend\n%s%sexpect ok\n",
                     config.variant ? "tape" : "disk", config.slots, config.park, config.ack_window,
                     config.watch_delivery ? "watch delivery\n" : "", transcript.c_str());
        std::fclose(file);
        where = " (replay: " + where + ")";
      } else {
        where = " (cannot write " + where + ")";
      }
    }
    return "seed " + std::to_string(config.seed) + ": " + why + where;
  }
  return "";
}

ficon::FuzzConfig busy_pressure(int variant) {
  ficon::FuzzConfig config;
  config.variant = variant;
  config.slots = 3;
  config.park = 2;
  config.ack_window = 3;
  config.max_open = 24;
  config.devices = 8;
  return config;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc > 1) reproducer_dir = argv[1];
  std::vector<Test> tests = {
      {"dpi chain and stats", dpi_chain},
      {"dpi keeps the first error", dpi_first_error_kept},
      {"dpi bad handles", dpi_bad_handles},
      {"dpi front tap: owed and discarded statuses", dpi_front_tap},

      // FRONT TAP
      {"front tap events without watch_front",
       [] { return scenario("variant disk\nlevel up\ncmd ox=2 dev=8 k=0 first\ntaken ox=2 first\nexpect ok\n", false, "input: fr_iu transfer reported"); }},
      {"front tap: a FIRST command cleared with the link owes nothing",
       [] { return scenario("variant disk\nwatch front\nlevel up\ncmd ox=2 dev=8 k=0 first\nfront down\nlevel down\nlevel up\nfront up\nexpect ok\n", true, "ok"); }},
      {"front tap: an IU cleared at the far end's return is gone",
       [] { return scenario("variant disk\nwatch front\nlevel up\ncmd ox=2 dev=8 k=0 first\nfront down\nfront up\ntaken ox=2 first\nexpect ok\n", false, "is not the next IU"); }},
      {"front tap: an IU of before the loss may cross while the level is low",
       [] { return scenario("variant disk\nwatch front\nlevel up\ncmd ox=2 dev=8 k=0 first\nfront down\nlevel down\ntaken ox=2 first\n"
                            "parkstatus ox=2 st=link_error\nlevel up\nfront up\nstatus ox=2 st=link_error rx=none\nexpect ok\n", true, "ok"); }},
      {"front tap: a busy status lost in the fall is not owed",
       [] { return scenario("variant disk\nwatch front\nlevel up\ncmd ox=2 dev=8 k=0 first\ntaken ox=2 first\nparkstatus ox=2 st=busy\n"
                            "front down\nlevel down\nlevel up\nfront up\nexpect ok\n", true, "ok"); }},
      {"front tap: a refusal made after the return is owed",
       [] { return scenario("variant disk\nwatch front\nlevel up\ncmd ox=2 dev=8 k=0 first\ntaken ox=2 first\nfront down\nlevel down\nlevel up\n"
                            "front up\nparkstatus ox=2 st=link_error\nexpect ok\n", false, "no status for the exchange, whose FIRST"); }},
      {"front tap: a park status for an exchange with a slot",
       [] { return scenario("variant disk\nwatch front\nwatch delivery\nlevel up\ncmd ox=2 dev=8 k=0 first\ntaken ox=2 first\n"
                            "deliver ox=2 k=0 first rx=3\nparkstatus ox=2 st=busy\nexpect ok\n", false, "has a slot"); }},
      {"front tap: an acknowledgement of a later count does not match",
       [] { return scenario("variant disk\nwatch front\nwatch delivery\nlevel up\ncmd ox=2 dev=8 k=0 first\ntaken ox=2 first\n"
                            "deliver ox=2 k=0 first rx=3\ndispatch ox=2 k=0\ncpl ox=2 k=0 cs=ok\nstatus ox=2 st=good k=0\n"
                            "front down\nlevel down\nlevel up\nack ox=2\nfront up\ncmd ox=4 dev=12 k=0 first\ntaken ox=4 first\n"
                            "deliver ox=4 k=0 first rx=3\nexpect ok\n", false, "slot reused before ft_ack"); }},
      {"front tap: a credit of an exchange open at the loss",
       [] { return scenario("variant disk\nwatch front\nlevel up\ncmd ox=2 dev=8 k=0 first cc\ntaken ox=2 first\n"
                            "front down\nlevel down\nlevel up\nfront up\ncredit ox=2 limit=4 rx=3\nexpect ok\n", false, "must stay quiet"); }},
      {"dpi short command IU", dpi_short_iu},
      {"dpi context status only after a context error", dpi_context_status},
      {"dpi context error: sequence number and parked exchange", dpi_context_sequence_and_park},
      {"hot-spot run of 20,000 exchanges", hot_spot_run},

      // RANDOM RUNS
      {"fuzz disk, 40 runs", [] { ficon::FuzzConfig c; return fuzz_many(c, 40); }},
      {"fuzz tape, 40 runs", [] { ficon::FuzzConfig c; c.variant = 1; return fuzz_many(c, 40); }},
      {"fuzz disk in order, 20 runs", [] { ficon::FuzzConfig c; c.out_of_order = false; return fuzz_many(c, 20); }},
      {"fuzz disk with busy and park, 40 runs", [] { return fuzz_many(busy_pressure(0), 40); }},
      {"fuzz tape with busy and park, 40 runs", [] { return fuzz_many(busy_pressure(1), 40); }},
      {"fuzz disk with link losses, 40 runs",
       [] { ficon::FuzzConfig c; c.per_mille_loss = 2; c.ack_window = 1000; return fuzz_many(c, 40); }},
      {"fuzz tape with link losses and park, 40 runs",
       [] { ficon::FuzzConfig c = busy_pressure(1); c.per_mille_loss = 2; c.ack_window = 1000; return fuzz_many(c, 40); }},
      {"fuzz disk with the delivery tap, 40 runs",
       [] { ficon::FuzzConfig c; c.watch_delivery = true; return fuzz_many(c, 40); }},
      {"fuzz tape with the delivery tap, busy and park, 40 runs",
       [] { ficon::FuzzConfig c = busy_pressure(1); c.watch_delivery = true; return fuzz_many(c, 40); }},
      {"fuzz disk with the delivery tap and link losses, 40 runs",
       [] { ficon::FuzzConfig c = busy_pressure(0); c.per_mille_loss = 2; c.ack_window = 1000; c.watch_delivery = true;
            return fuzz_many(c, 40); }},
      {"fuzz with a device-order fault is caught at the delivery tap",
       [] {
         ficon::FuzzConfig c;
         c.engine_fault = true;
         c.watch_delivery = true;
         for (int i = 0; i < 10; ++i) {
           c.seed = static_cast<unsigned>(1 + i);
           std::string why = ficon::fuzz_run(c);
           if (why.find("delivered to the slice before it") == std::string::npos &&
               why.find("passes the CCW 0") == std::string::npos)
             return "seed " + std::to_string(c.seed) + " gave '" + why + "'";
         }
         return std::string();
       }},
      {"fuzz with a device-order fault is caught",
       [] {
         ficon::FuzzConfig c;
         c.engine_fault = true;
         for (int i = 0; i < 10; ++i) {
           c.seed = static_cast<unsigned>(1 + i);
           std::string why = ficon::fuzz_run(c);
           if (why.find("passes an earlier CCW") == std::string::npos &&
               why.find("passes the CCW 0") == std::string::npos)
             return "seed " + std::to_string(c.seed) + " gave '" + why + "'";
         }
         return std::string();
       }},

      {"fuzz with a back-end hold fault is caught",
       [] {
         for (int variant = 0; variant < 2; ++variant) {
           ficon::FuzzConfig c;
           c.variant = variant;
           c.backend_fault = true;
           for (int i = 0; i < 10; ++i) {
             c.seed = static_cast<unsigned>(1 + i);
             std::string why = ficon::fuzz_run(c);
             if (why.find("back-end execution: back-end:") == std::string::npos)
               return "variant " + std::to_string(variant) + " seed " + std::to_string(c.seed) +
                      " gave '" + why + "'";
           }
         }
         return std::string();
       }},

      // DISPATCH TAP AND BACK-END ORDER
      {"credit ahead of its dispatch is refused at the credit",
       [] { return scenario("variant disk\nwatch dispatch\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\ncredit ox=2 limit=5\n"
                            "engine ox=2 k=0\ndispatch ox=2 k=0\nexpect ok\n", false, "violation at line 7: credit"); }},
      {"credit ahead of its dispatch passes without the tap until the end",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\ncredit ox=2 limit=5\n"
                            "dispatch ox=2 k=0\ncpl ox=2 k=0 cs=ok\nabort ox=2\nstatus ox=2 st=aborted\nexpect ok\n", true, "ok"); }},
      {"dispatch tap ignores retried and abort records",
       [] { return scenario("variant disk\nwatch dispatch\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\n"
                            "engine ox=2 k=0 retry\ncredit ox=2 limit=5\nexpect ok\n", false, "credit ahead of its dispatch"); }},
      {"back-end execution without watch",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\nexec ox=2 k=0 cs=ok\nexpect ok\n", false, "input: back-end execution reported"); }},
      {"back-end completion at the pins without an execution",
       [] { return scenario("variant disk\nwatch backend\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\ncpl ox=2 k=0 cs=ok\nexpect ok\n", false, "no CCW was executed"); }},
      {"back-end executes a record it never received",
       [] { return scenario("variant disk\nwatch backend\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\nexec ox=2 k=1 cs=ok\nexpect ok\n", false, "no such record"); }},
      {"back-end completion formed but never sent",
       [] { return scenario("variant disk\nwatch backend\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\nexec ox=2 k=0 cs=ok\nabort ox=2\nstatus ox=2 st=aborted\nexpect ok\n", false, "never sent"); }},
      {"DPI tap and execution",
       [] {
         int h = fm_create(0, 4);
         fm_watch_dispatch(h);
         fm_watch_backend(h);
         Words c0 = command(0x46, 0xFFFF, 12, 0, true, false);
         Words r0 = record(0x46, 0x003, 12, 0, 0, c0.word[3], c0.word[4]);
         Words done = completion(0x003, 12, 0);
         int bad = fm_channel_iu(h, c0.word, 40) + fm_engine_record(h, r0.word) + fm_backend_dispatch(h, r0.word) +
                   fm_backend_execute(h, done.word) + fm_backend_completion(h, done.word);
         if (bad) return std::string("violation: ") + fm_error(h);
         if (fm_backend_execute(h, done.word) == 0) return std::string("second execution accepted");
         return std::string();
       }},

      // RUNNER
      {"runner passes a good chain", [] { return scenario(with("status ox=0x10 st=good k=1\nexpect ok\n"), true, "ok"); }},
      {"runner fails expect ok on a violation",
       [] { return scenario(with("status ox=0x10 st=good k=0\nexpect ok\n"), false, "status CCW index"); }},
      {"runner fails a violation that does not happen",
       [] { return scenario(with("status ox=0x10 st=good k=1\nexpect violation anything\n"), false, "got ok"); }},
      {"runner fails on other violation text",
       [] { return scenario(with("status ox=0x10 st=good k=0\nexpect violation word 5\n"), false, "status CCW index"); }},
      {"parse: no variant", [] { return scenario("cmd ox=1 dev=8 k=0 first\nexpect ok\n", false, "parse error"); }},
      {"parse: no expect", [] { return scenario("variant disk\ncmd ox=1 dev=8 k=0 first\n", false, "no 'expect'"); }},
      {"parse: two expects", [] { return scenario("variant disk\nexpect ok\nexpect ok\n", false, "more than one"); }},
      {"parse: unknown event", [] { return scenario("variant disk\nsend ox=1\nexpect ok\n", false, "unknown event"); }},
      {"parse: bad number", [] { return scenario("variant disk\ncmd ox=1x dev=8 k=0 first\nexpect ok\n", false, "bad number"); }},
      {"parse: index outside repeat", [] { return scenario("variant disk\ncmd ox=1+i dev=8 k=0 first\nexpect ok\n", false, "bad number"); }},
      {"parse: unknown flag", [] { return scenario("variant disk\ncmd ox=1 dev=8 k=0 first cx\nexpect ok\n", false, "unknown flag"); }},
      {"parse: missing field", [] { return scenario("variant disk\ncmd ox=1 k=0 first\nexpect ok\n", false, "dev="); }},
      {"parse: header after event", [] { return scenario("variant disk\ncmd ox=1 dev=8 k=0 first\nslots 2\nexpect ok\n", false, "after the first event"); }},
      {"parse: rx unknown", [] { return scenario("variant disk\ncmd ox=1 dev=8 k=0 first\ndispatch ox=1 k=0\nexpect ok\n", false, "rx= needed"); }},
      {"parse: bad completion status", [] { return scenario(with("cpl ox=0x10 k=0 cs=fine\nexpect ok\n"), false, "cs="); }},

      // CREDITS
      {"credit above D + W at once",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=6 rx=1\nexpect ok\n", false, "above dispatched count + W"); }},
      {"credit window changed",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\ndispatch ox=2 k=0\ncredit ox=2 limit=5 win=1\nexpect ok\n", false, "window changed"); }},
      {"credit window free after chain end",
       [] { return scenario("variant disk\ncmd ox=0x10 dev=8 k=0 first cc\ncredit ox=0x10 limit=4 rx=1\ncmd ox=0x10 k=1\n"
                            "cmd ox=0x11 dev=4 k=0 first cc\ncredit ox=0x11 limit=4 rx=2\nexpect violation no status\n", true, "no status"); }},
      {"credit window of a finished exchange reused",
       [] { return scenario(with("status ox=0x10 st=good k=1\ncmd ox=0x11 dev=4 k=0 first cc\ncredit ox=0x11 limit=4 rx=2\ndispatch ox=0x11 k=0\nabort ox=0x11\nabortrec ox=0x11\ncpl ox=0x11 k=0 cs=aborted\nstatus ox=0x11 st=aborted\nexpect ok\n"), true, "ok"); }},

      // DROPPED IUS
      {"command above the credit limit is dropped",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\ncmd ox=2 k=5\ndispatch ox=2 k=0\ndispatch ox=2 k=5\nexpect ok\n", false, "CCW not sent by the channel"); }},
      {"command with the wrong window is dropped",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\ncmd ox=2 k=1 win=3\ndispatch ox=2 k=0\ndispatch ox=2 k=1\nexpect ok\n", false, "CCW not sent by the channel"); }},
      {"tape device out of range", [] { return scenario("variant tape\ncmd ox=2 dev=600 k=0 first\nexpect ok\n", false, "input: device 600"); }},

      // RECORDS
      {"record type", [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1 type=5\nexpect ok\n", false, "record type"); }},
      {"unknown exchange", [] { return scenario("variant disk\nrec 0x10000001 0x00080000 0 0 0x00070000 0 0 0\nexpect ok\n", false, "never opened"); }},
      {"RX_ID of another slot", [] { return scenario(with("dispatch ox=0x10 k=1 rx=2\nexpect ok\n"), false, "has RX_ID 0x2, but ox=0x10 has RX_ID 0x1"); }},
      {"abort record with nothing dispatched",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\nabort ox=2\nabortrec ox=2\nexpect ok\n", false, "no CCW dispatched"); }},
      {"second abort record",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\ndispatch ox=2 k=0\nabort ox=2\nabortrec ox=2\nabortrec ox=2\nexpect ok\n", false, "second abort record"); }},
      {"aborted completion without abort record",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\ncpl ox=2 k=0 cs=aborted\nexpect ok\n", false, "without an abort record"); }},
      {"sequence may jump after a back-end loss",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\nback down\nback up\nstatus ox=2 st=link_error rx=1\ncmd ox=3 dev=8 k=0 first\ndispatch ox=3 k=0 rx=2 seq=9\ncpl ox=3 k=0 cs=ok\nstatus ox=3 st=good\nexpect ok\n", true, "ok"); }},
      {"sequence may not go back after a back-end loss",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\ncpl ox=2 k=0 cs=ok\nstatus ox=2 st=good\nback down\nback up\ncmd ox=3 dev=8 k=0 first\ndispatch ox=3 k=0 rx=2 seq=0\nexpect ok\n", false, "word 5"); }},

      {"record word 1 device", [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1 dev=12\nexpect ok\n", false, "word 1 device 12, expected 8"); }},
      {"record word 0 reserved", [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1 flags=2\nexpect ok\n", false, "word 0 reserved"); }},
      {"record word 4 reserved", [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1 w4=0x00020001\nexpect ok\n", false, "word 4 reserved"); }},
      {"dispatch after good status",
       [] { return scenario(with("status ox=0x10 st=good k=1\ndispatch ox=0x10 k=1\nexpect ok\n"), false, "dispatch after its ending status"); }},
      {"abort record after a back-end loss",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\nback down\nback up\nabortrec ox=2\nexpect ok\n", false, "after a back-end link loss cleared"); }},
      {"abort record word 3",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\ndispatch ox=2 k=0\nabort ox=2\nabortrec ox=2 w3=7\nexpect ok\n", false, "word 3 is 0x7, expected 0"); }},

      // OUTBOUND
      {"outbound type", [] { return scenario("variant disk\nout bytes=8 0xb0000000 0x00020001\nexpect ok\n", false, "not status, credit or retry"); }},
      {"credit window out of range", [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1 win=8\nexpect ok\n", false, "out of range"); }},
      {"default sizes: window 31 with W = 4, data header window in bits 27..23",
       [] { return scenario("variant disk\nwindow 4\nwindows 32\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1 win=31\n"
                            "cmd ox=2 k=1 cc dh buf=0x20\ndh ox=2 k=1 buf=0x21\ncmd ox=2 k=3 buf=0x23\ndispatch ox=2 k=0\nexpect violation no status\n", true, "no status"); }},
      {"default sizes: window 32 out of range",
       [] { return scenario("variant disk\nwindow 4\nwindows 32\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1 win=32\nexpect ok\n", false, "out of range"); }},
      {"default sizes: first credit of 3 below W",
       [] { return scenario("variant disk\nwindow 4\nwindows 32\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=3 rx=1\nexpect ok\n", false, "below W"); }},
      {"sizes of the specification", [] { return ficon::Sizes{}.window == 4 && ficon::Sizes{}.windows == 32 ? "" : "W or window count differs"; }},
      {"data header as raw words: window 31 in bits 27..23, RX_ID in 22..11, k in 10..0",
       [] { return scenario("variant disk\nwindow 4\nwindows 32\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1 win=31\ncmd ox=2 k=1 dh buf=0x20 win=31\n"
                            "iu bytes=8 0x2f800801 0x21\ndispatch ox=2 k=0\ncredit ox=2 limit=5\ndispatch ox=2 k=1 buf=0x21\n"
                            "cpl ox=2 k=0 cs=ok\ncpl ox=2 k=1 cs=ok\nstatus ox=2 st=good k=1\nexpect ok\n", true, ""); }},
      {"data header as raw words: the old layout is dropped",
       [] { return scenario("variant disk\nwindow 4\nwindows 32\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1 win=15\ncmd ox=2 k=1 dh buf=0x20 win=15\n"
                            "iu bytes=8 0x2f001001 0x21\ndispatch ox=2 k=0\ncredit ox=2 limit=5\ndispatch ox=2 k=1 buf=0x21\nexpect ok\n", false, "data header"); }},
      {"first credit below W", [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=3 rx=1\nexpect ok\n", false, "below W"); }},
      {"credit limit repeated after a front loss",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\nfront down\nfront up\ncredit ox=2 limit=4\nexpect ok\n", false, "not above the previous"); }},
      {"credit limit may skip after a front loss",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\ncredit ox=2 limit=4 rx=1\ncmd ox=2 k=1 cc\ndispatch ox=2 k=0\ndispatch ox=2 k=1\nfront down\nfront up\ncredit ox=2 limit=6\nexpect violation no status\n", true, "no status"); }},
      {"credit reserved bits", [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first cc\nout bytes=8 0x91000400 0x00020001\nexpect ok\n", false, "bits 27..24"); }},
      {"retry IU reserved bits",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\ncpl ox=2 k=0 cs=retry\nout bytes=8 0xa0000001 0x00020001\nexpect ok\n", false, "reserved bits set in word 0"); }},
      // STATUS
      {"status index above the last completed",
       [] { return scenario(with("abort ox=0x10\nstatus ox=0x10 st=aborted k=2\nexpect ok\n"), false, "above the last CCW completed"); }},
      {"busy status with a CCW index",
       [] { return scenario("variant disk\nslots 1\npark 1\nackslack 0\ncmd ox=1 dev=0 k=0 first\ncmd ox=2 dev=0 k=0 first\ncmd ox=3 dev=0 k=0 first\nstatus ox=3 st=busy rx=none k=1\nexpect ok\n", false, "busy status with a CCW index"); }},
      {"RX_ID 16'hFFFF in a good status",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\nstatus ox=2 st=good rx=none\nexpect ok\n", false, "neither busy nor link error"); }},
      {"RX_ID 16'hFFFF in a link error without a front loss",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\nstatus ox=2 st=link_error rx=none\nexpect ok\n", false, "not open at a front link loss"); }},
      {"RX_ID 16'hFFFF for an exchange with a slot",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\nstatus ox=2 st=busy rx=none\nexpect ok\n", false, "has a slot"); }},
      {"status reserved bits", [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\nout bytes=16 0x80000001 0x00020001 0 0x00080000\nexpect ok\n", false, "reserved bits set in word 0 or 3"); }},
      {"status code undefined", [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\nout bytes=16 0x87000000 0x00020001 0 0x00080000\nexpect ok\n", false, "undefined"); }},
      {"resent link error with sense",
       [] { return scenario(with("status ox=0x10 st=good k=1\nfront down\nfront up\nstatus ox=0x10 st=link_error k=1 sense=4\nexpect ok\n"), false, "status sense 0x4, expected 0"); }},
      {"status device", [] { return scenario(with("status ox=0x10 st=good k=1 dev=9\nexpect ok\n"), false, "status device"); }},
      {"retry IU after status",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\ncpl ox=2 k=0 cs=error\nstatus ox=2 st=unit_check\nretryiu ox=2 k=0\nexpect ok\n", false, "retry IU after"); }},
      {"busy allowed at the bound",
       [] { return scenario("variant disk\nrepeat 992 cmd ox=0x1000+i dev=0 k=0 first\ncmd ox=2 dev=0 k=0 first\nstatus ox=2 st=busy rx=none\nexpect violation no status\n", true, "no status"); }},
      {"busy status with an RX_ID",
       [] { return scenario("variant disk\nslots 1\npark 1\nackslack 0\ncmd ox=1 dev=0 k=0 first\ncmd ox=2 dev=0 k=0 first\ncmd ox=3 dev=0 k=0 first\nstatus ox=3 st=busy rx=5\nexpect ok\n", false, "busy status"); }},
      {"front loss: silent exchange needs no status",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\nfront down\nfront up\nexpect ok\n", true, "ok"); }},
      {"front loss: exchange with output needs a status",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\nfront down\nfront up\nexpect ok\n", false, "no status"); }},
      {"front loss: resend limited by the acknowledgement window",
       [] { return scenario("variant disk\nackslack 2\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\ncpl ox=2 k=0 cs=ok\nstatus ox=2 st=good\n"
                            "cmd ox=3 dev=4 k=0 first cc\ncredit ox=3 limit=4 rx=1\ndispatch ox=3 k=0\ncredit ox=3 limit=5\nfront down\nfront up\n"
                            "status ox=2 st=link_error rx=1\nexpect ok\n", false, "second status"); }},
      {"front loss: resend inside the window",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\ncpl ox=2 k=0 cs=ok\nstatus ox=2 st=good\nfront down\nfront up\n"
                            "status ox=2 st=link_error rx=1\nexpect ok\n", true, "ok"); }},
      {"front loss: OX_ID of a silent exchange is free again",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\nfront down\nfront up\ncmd ox=2 dev=12 k=0 first\ndispatch ox=2 k=0 rx=3\n"
                            "cpl ox=2 k=0 cs=ok\nstatus ox=2 st=good\nexpect ok\n", true, "ok"); }},
      {"OX_ID reused while open",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ncmd ox=2 dev=12 k=0 first\nexpect ok\n", false, "input: OX_ID 0x2 is already open"); }},
      {"outbound IU while the front link is down",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\nfront down\nstatus ox=2 st=busy rx=none\nexpect ok\n", false, "input: outbound IU while the front link is down"); }},
      {"back loss: status must be link error",
       [] { return scenario("variant disk\ncmd ox=2 dev=8 k=0 first\ndispatch ox=2 k=0 rx=1\nback down\nback up\nstatus ox=2 st=aborted\nexpect ok\n", false, "allowed: link_error"); }},
      {"abort then good completion: either status",
       [] { return scenario(with("abort ox=0x10\nstatus ox=0x10 st=good k=1\nexpect ok\n"), true, "ok"); }},
  };

  int passed = 0, failed = 0;
  for (const Test& test : tests) {
    std::string why = test.body();
    if (why.empty()) {
      ++passed;
    } else {
      ++failed;
      std::printf("FAIL %s: %s\n", test.name, why.c_str());
    }
  }
  std::printf("refmodel unit tests: %d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
