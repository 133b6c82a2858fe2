#ifndef FICON_SCENARIO_HPP
#define FICON_SCENARIO_HPP

#include <map>
#include <memory>
#include <string>
#include <vector>

#include "ficon_model.hpp"

namespace ficon {

struct ScenarioResult {
  bool passed = false;
  std::string detail;   // what happened, or why the file failed
};

class Scenario {
 public:
  // Parses and runs one scenario text. Never throws on bad input.
  ScenarioResult run(const std::string& text);

 private:
  struct Line {
    int number = 0;
    std::string keyword;
    std::map<std::string, std::string> fields;
    std::vector<std::string> flags;
    std::vector<uint32_t> words;
  };

  struct Exchange {
    int device = -1;
    int rx = -1;
    int window = 0;
    bool window_named = false;
    std::map<int, uint32_t> word3, buffer, dh_buffer, retry_word3, retry_buffer, cmd_window;
  };

  bool parse_line(const std::string& raw, int number, int iteration, Line& line);
  bool event(const Line& line);
  bool header(const Line& line);
  bool field(const Line& line, const std::string& name, uint32_t& value, bool required);
  bool has_flag(const Line& line, const std::string& flag) const;
  bool resolve_rx(const Line& line, int ox, uint32_t& rx, bool output, uint32_t fallback);
  bool record_overrides(const Line& line, uint32_t* w);
  bool error(const Line& line, const std::string& text);

  std::unique_ptr<FiconModel> model_;
  int variant_ = -1;
  Sizes sizes_;
  std::map<int, Exchange> exchange_;
  std::map<int, uint32_t> device_records_;
  std::string parse_error_;
  bool watch_dispatch_ = false;
  bool watch_backend_ = false;
  bool watch_delivery_ = false;
  bool watch_front_ = false;
  std::map<std::string, std::vector<uint32_t>> sent_;   // words of each inbound IU, by kind, OX_ID and k
  bool refused_ = false;
  std::string refusal_;
  int refusal_line_ = 0;
};

}  // namespace ficon

#endif
