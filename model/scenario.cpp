#include "scenario.hpp"

#include <cctype>
#include <cstdlib>
#include <set>
#include <sstream>

namespace ficon {

namespace {

// Accepts decimal or 0x hex, optionally followed by "+i" for the repeat index
bool parse_number(const std::string& text, int iteration, uint32_t& value) {
  std::string body = text;
  long long offset = 0;
  if (body.size() > 2 && body.compare(body.size() - 2, 2, "+i") == 0) {
    if (iteration < 0) return false;
    body.resize(body.size() - 2);
    offset = iteration;
  }
  if (body.empty()) return false;
  char* end = nullptr;
  unsigned long long parsed = std::strtoull(body.c_str(), &end, 0);
  if (*end != '\0' || parsed > 0xFFFFFFFFull) return false;
  unsigned long long total = parsed + offset;
  if (total > 0xFFFFFFFFull) return false;
  value = static_cast<uint32_t>(total);
  return true;
}

bool is_number(const std::string& text) {
  return !text.empty() && (std::isdigit(static_cast<unsigned char>(text[0])) != 0);
}

const std::map<std::string, uint32_t> status_codes = {
    {"good", ST_GOOD},        {"unit_check", ST_UNIT_CHECK}, {"busy", ST_BUSY},
    {"link_error", ST_LINK_ERROR}, {"aborted", ST_ABORTED},  {"protocol", ST_PROTOCOL},
    {"context", ST_CONTEXT}};

const std::map<std::string, uint32_t> completion_codes = {
    {"ok", CS_OK}, {"error", CS_ERROR}, {"retry", CS_RETRY}, {"aborted", CS_ABORTED}};

const std::map<std::string, int> ccw_flag_bits = {
    {"cd", 23}, {"cc", 22}, {"sli", 21}, {"skip", 20}, {"pci", 19}, {"dh", 18}};

}  // namespace

bool Scenario::error(const Line& line, const std::string& text) {
  if (parse_error_.empty()) parse_error_ = "line " + std::to_string(line.number) + ": " + text;
  return false;
}

bool Scenario::parse_line(const std::string& raw, int number, int iteration, Line& line) {
  line = Line();
  line.number = number;
  std::istringstream stream(raw);
  std::string token;
  stream >> line.keyword;
  while (stream >> token) {
    size_t equals = token.find('=');
    if (equals != std::string::npos) {
      std::string name = token.substr(0, equals);
      std::string value = token.substr(equals + 1);
      if (name.empty() || value.empty()) return error(line, "bad field '" + token + "'");
      if (line.fields.count(name)) return error(line, "field '" + name + "' given twice");
      if (is_number(value)) {
        uint32_t parsed;
        if (!parse_number(value, iteration, parsed)) return error(line, "bad number '" + value + "'");
        value = std::to_string(parsed);
      }
      line.fields[name] = value;
    } else if (is_number(token)) {
      uint32_t parsed;
      if (!parse_number(token, iteration, parsed)) return error(line, "bad number '" + token + "'");
      line.words.push_back(parsed);
    } else {
      line.flags.push_back(token);
    }
  }
  return true;
}

bool Scenario::field(const Line& line, const std::string& name, uint32_t& value, bool required) {
  auto it = line.fields.find(name);
  if (it == line.fields.end()) return required ? error(line, "missing field '" + name + "='") : false;
  if (!parse_number(it->second, -1, value))
    return error(line, "field '" + name + "' is not a number");
  return true;
}

bool Scenario::has_flag(const Line& line, const std::string& flag) const {
  for (const std::string& f : line.flags)
    if (f == flag) return true;
  return false;
}

bool Scenario::resolve_rx(const Line& line, int ox, uint32_t& rx, bool output, uint32_t fallback) {
  auto it = line.fields.find("rx");
  if (it != line.fields.end()) {
    if (it->second == "none") {
      rx = RXID_NONE;
      return true;
    }
    if (!parse_number(it->second, -1, rx)) return error(line, "rx= is neither a number nor 'none'");
    if (output && rx <= 0xFFF) exchange_[ox].rx = static_cast<int>(rx);
    return true;
  }
  int known = exchange_[ox].rx;
  if (known < 0) known = model_->rx_of(static_cast<uint16_t>(ox));
  if (known >= 0) {
    rx = static_cast<uint32_t>(known);
    return true;
  }
  if (fallback != 0) {
    rx = fallback;
    return true;
  }
  return error(line, "rx= needed, the engine has not named the RX_ID of ox=" + std::to_string(ox) + " yet");
}

bool Scenario::record_overrides(const Line& line, uint32_t* w) {
  uint32_t value;
  if (field(line, "type", value, false)) w[0] = (w[0] & 0x0FFFFFFF) | (value << 28);
  if (field(line, "flags", value, false)) w[0] = (w[0] & 0xF0FFFFFF) | ((value & 0xF) << 24);
  if (field(line, "dev", value, false)) w[1] = (w[1] & 0xFFFF) | (value << 16);
  if (field(line, "ccw", value, false)) w[2] = value;
  if (field(line, "buf", value, false)) w[3] = value;
  if (field(line, "seq", value, false)) w[5] = value;
  for (int i = 0; i < 8; ++i)
    if (field(line, "w" + std::to_string(i), value, false)) w[i] = value;
  return parse_error_.empty();
}

bool Scenario::header(const Line& line) {
  if (model_) return error(line, "'" + line.keyword + "' after the first event");
  if (line.keyword == "variant") {
    if (line.flags.size() != 1 || (line.flags[0] != "disk" && line.flags[0] != "tape"))
      return error(line, "variant must be 'disk' or 'tape'");
    variant_ = line.flags[0] == "tape" ? 1 : 0;
    return true;
  }
  if (line.keyword == "watch") {
    if (line.flags.size() != 1 ||
        (line.flags[0] != "dispatch" && line.flags[0] != "backend" && line.flags[0] != "delivery" &&
         line.flags[0] != "front"))
      return error(line, "watch must be 'dispatch', 'backend', 'delivery' or 'front'");
    if (line.flags[0] == "dispatch") watch_dispatch_ = true;
    else if (line.flags[0] == "backend") watch_backend_ = true;
    else if (line.flags[0] == "front") watch_front_ = true;
    else watch_delivery_ = true;
    return true;
  }
  bool zero_allowed = line.keyword == "ackslack";
  if (line.words.size() != 1 || !line.fields.empty() || !line.flags.empty() ||
      (line.words[0] == 0 && !zero_allowed))
    return error(line, "'" + line.keyword + "' takes one " + (zero_allowed ? "" : "positive ") + "number");
  int value = static_cast<int>(line.words[0]);
  if (line.keyword == "window") sizes_.window = value;
  else if (line.keyword == "slots") sizes_.slots = value;
  else if (line.keyword == "park") sizes_.park = value;
  else if (line.keyword == "windows") sizes_.windows = value;
  else if (line.keyword == "ackslack") sizes_.ack_slack = value;
  return true;
}

bool Scenario::event(const Line& line) {
  const std::string& key = line.keyword;
  if (!model_) {
    if (variant_ < 0) return error(line, "'variant' must come before the first event");
    model_ = std::make_unique<FiconModel>(variant_, sizes_);
    if (watch_dispatch_) model_->watch_dispatch();
    if (watch_backend_) model_->watch_backend();
    if (watch_delivery_) model_->watch_delivery();
    if (watch_front_) model_->watch_front();
  }
  uint32_t w[10] = {};
  bool ok = true;

  // Link events
  if (key == "front" || key == "back") {
    if (line.flags.size() != 1 || (line.flags[0] != "up" && line.flags[0] != "down"))
      return error(line, "expected 'up' or 'down'");
    bool up = line.flags[0] == "up";
    if (key == "front") model_->front_link(up);
    else model_->back_link(up);
    return true;
  }

  // Front level at the engine's port
  if (key == "level") {
    if (line.flags.size() != 1 || (line.flags[0] != "up" && line.flags[0] != "down"))
      return error(line, "expected 'up' or 'down'");
    model_->front_level(line.flags[0] == "up");
    return true;
  }

  // IU on fr_iu, as the channel sent it
  if (key == "taken") {
    uint32_t ox, k = 0;
    if (!field(line, "ox", ox, true)) return false;
    field(line, "k", k, false);
    if (!parse_error_.empty()) return false;
    std::string kind = has_flag(line, "first") ? "first" : has_flag(line, "retry") ? "retry"
                     : has_flag(line, "dh") ? "dh" : has_flag(line, "abort") ? "abort" : "cmd";
    std::string name = kind + ":" + std::to_string(ox) + ":" + std::to_string(kind == "first" || kind == "abort" ? 0 : k);
    auto it = sent_.find(name);
    if (it == sent_.end()) return error(line, "no such IU was sent (" + name + ")");
    std::vector<uint32_t> words(it->second.begin() + 1, it->second.end());
    words.resize(10, 0);
    if (!model_->front_iu(words.data(), static_cast<int>(it->second[0]))) {
      refused_ = true;
      refusal_ = model_->last_error();
      refusal_line_ = line.number;
    }
    return true;
  }

  // Raw words
  if (key == "iu" || key == "out" || key == "rec" || key == "cplw" || key == "enginew" ||
      key == "execw" || key == "deliverw") {
    size_t count = key == "rec" || key == "enginew" ? 8 : key == "cplw" || key == "execw" ? 3
                 : key == "out" ? 4 : key == "deliverw" ? 5 : 10;
    if (line.words.empty() || line.words.size() > count)
      return error(line, "'" + key + "' takes 1 to " + std::to_string(count) + " words");
    for (size_t i = 0; i < line.words.size(); ++i) w[i] = line.words[i];
    uint32_t bytes = 0;
    if (key == "iu" || key == "out") {
      if (!field(line, "bytes", bytes, true)) return false;
    }
    if (key == "iu") ok = model_->channel_iu(w, static_cast<int>(bytes));
    else if (key == "out") ok = model_->channel_outbound(w, static_cast<int>(bytes));
    else if (key == "rec") ok = model_->backend_record(w);
    else if (key == "enginew") ok = model_->engine_record(w);
    else if (key == "execw") ok = model_->backend_execute(w);
    else if (key == "deliverw") ok = model_->slice_op(w);
    else ok = model_->backend_completion(w);
  } else {
    static const std::set<std::string> known = {"cmd", "dh", "abort", "dispatch", "abortrec",
                                                 "engine", "cpl", "exec", "credit", "retryiu",
                                                 "status", "deliver", "ack", "parkstatus"};
    if (!known.count(key)) return error(line, "unknown event '" + key + "'");
    uint32_t ox;
    if (!field(line, "ox", ox, true)) return false;
    Exchange& x = exchange_[static_cast<int>(ox)];
    uint32_t k = 0;
    uint32_t rx = 0;

    if (key == "cmd") {
      bool first = has_flag(line, "first");
      bool retry = has_flag(line, "retry");
      if (!field(line, "k", k, true)) return false;
      if (first) x = Exchange();
      uint32_t dev;
      if (field(line, "dev", dev, false)) x.device = static_cast<int>(dev);
      else if (!parse_error_.empty()) return false;
      else if (x.device < 0) return error(line, "missing field 'dev='");
      uint32_t flags = 0;
      for (const std::string& f : line.flags) {
        auto bitpos = ccw_flag_bits.find(f);
        if (bitpos != ccw_flag_bits.end()) flags |= 1u << (bitpos->second - 16);
        else if (f != "first" && f != "retry") return error(line, "unknown flag '" + f + "'");
      }
      uint32_t code = 0x02, count = 0, buffer = 0, window = (first || retry) ? 0 : x.window;
      field(line, "code", code, false);
      field(line, "count", count, false);
      field(line, "buf", buffer, false);
      field(line, "win", window, false);
      if (!parse_error_.empty()) return false;
      if (first) rx = RXID_NONE;
      else if (!resolve_rx(line, static_cast<int>(ox), rx, false, 0)) return false;
      w[0] = (IU_CMD << 28) | (first ? 1u << IUF_FIRST : 0) | (retry ? 1u << IUF_RETRY : 0) |
             ((k & 0xFFFF) << 8) | (window & CMD_WINDOW_MASK);
      w[1] = (ox << 16) | (rx & 0xFFFF);
      w[2] = static_cast<uint32_t>(x.device) << 16;
      w[3] = ((code & 0xFF) << 24) | (flags << 16) | (count & 0xFFFF);
      w[4] = buffer;
      if (retry) {
        x.retry_word3[k] = w[3];
        x.retry_buffer[k] = w[4];
      } else {
        x.word3[k] = w[3];
        x.buffer[k] = w[4];
        x.cmd_window[k] = window & CMD_WINDOW_MASK;
      }
      sent_[std::string(first ? "first" : retry ? "retry" : "cmd") + ":" + std::to_string(ox) + ":" +
            std::to_string(first ? 0 : k)] = {40, w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7], w[8], w[9]};
      ok = model_->channel_iu(w, 40);

    } else if (key == "ack") {
      if (!resolve_rx(line, static_cast<int>(ox), rx, false, 0)) return false;
      model_->front_ack(static_cast<int>(rx & 0xFFF));

    } else if (key == "parkstatus") {
      auto st = line.fields.find("st");
      if (st == line.fields.end() || !status_codes.count(st->second))
        return error(line, "st= must be busy, link_error or context");
      uint32_t sense = 0, device = x.device < 0 ? 0 : static_cast<uint32_t>(x.device);
      field(line, "k", k, false);
      field(line, "sense", sense, false);
      if (!parse_error_.empty()) return false;
      w[0] = (IU_STATUS << 28) | (status_codes.at(st->second) << 24) | ((k & 0xFFFF) << 8);
      w[1] = (ox << 16) | RXID_NONE;
      w[2] = sense;
      w[3] = device << 16;
      ok = model_->park_status(w, has_flag(line, "discarded"));

    } else if (key == "dh") {
      uint32_t buffer;
      if (!field(line, "k", k, true) || !field(line, "buf", buffer, true)) return false;
      uint32_t window = x.cmd_window.count(k) ? x.cmd_window[k] : 0;
      field(line, "win", window, false);
      if (!parse_error_.empty()) return false;
      if (!resolve_rx(line, static_cast<int>(ox), rx, false, 0xFFF)) return false;
      x.dh_buffer[k] = buffer;
      w[0] = (IU_DATAHDR << 28) | ((window & DH_WINDOW_MASK) << DH_WINDOW_SHIFT) |
             ((rx & DH_RX_MASK) << DH_RX_SHIFT) | (k & DH_K_MASK);
      w[1] = buffer;
      sent_["dh:" + std::to_string(ox) + ":" + std::to_string(k)] = {8, w[0], w[1]};
      ok = model_->channel_iu(w, 8);

    } else if (key == "abort") {
      uint32_t code = CTL_ABORT;
      field(line, "code", code, false);
      if (!parse_error_.empty()) return false;
      if (!resolve_rx(line, static_cast<int>(ox), rx, false, 0)) return false;
      w[0] = (IU_CONTROL << 28) | ((code & 0xF) << 24);
      w[1] = (ox << 16) | (rx & 0xFFFF);
      sent_["abort:" + std::to_string(ox) + ":0"] = {8, w[0], w[1]};
      ok = model_->channel_iu(w, 8);

    } else if (key == "dispatch" || key == "abortrec" || key == "engine") {
      if (!resolve_rx(line, static_cast<int>(ox), rx, true, 0)) return false;
      uint32_t device = x.device < 0 ? 0 : static_cast<uint32_t>(x.device);
      if (key == "dispatch" || key == "engine") {
        bool retry = has_flag(line, "retry");
        if (!field(line, "k", k, true)) return false;
        w[0] = (REC_DISPATCH << 28) | (retry ? 1u << RECF_RETRY : 0) | (rx & 0xFFF);
        w[1] = (device << 16) | (k & 0xFFFF);
        if (retry) {
          w[2] = x.retry_word3[k];
          w[3] = x.retry_buffer[k];
        } else {
          w[2] = x.word3[k];
          w[3] = (w[2] >> CCWF_DH) & 1 ? x.dh_buffer[k] : x.buffer[k];
        }
        w[4] = ox << 16;
        w[5] = device_records_[device];
      } else {
        w[0] = (REC_ABORT << 28) | (rx & 0xFFF);
        w[1] = device << 16;
        w[4] = ox << 16;
      }
      if (!record_overrides(line, w)) return false;
      if (key == "engine") {
        ok = model_->engine_record(w);
      } else {
        if (key == "dispatch") device_records_[w[1] >> 16] = w[5] + 1;
        ok = model_->backend_record(w);
      }

    } else if (key == "deliver") {
      bool first = has_flag(line, "first");
      bool retry = has_flag(line, "retry");
      bool dh = has_flag(line, "dh");
      if (!field(line, "k", k, true)) return false;
      if (first && line.fields.find("rx") == line.fields.end())
        return error(line, "a delivered FIRST command needs rx=, the slot it was admitted to");
      if (!resolve_rx(line, static_cast<int>(ox), rx, first, 0)) return false;
      uint32_t device = x.device < 0 ? 0 : static_cast<uint32_t>(x.device);
      w[0] = ((dh ? OP_DATAHDR : OP_CMD) << 28) | (first ? 1u << 27 : 0) | (retry ? 1u << 26 : 0) |
             (!first && !retry ? 1u << 25 : 0) | (rx & 0xFFF);
      w[1] = (ox << 16) | (k & 0xFFFF);
      w[2] = device << 16;
      if (dh) {
        w[4] = x.dh_buffer[k];
      } else if (retry) {
        w[3] = x.retry_word3[k];
        w[4] = x.retry_buffer[k];
      } else {
        w[3] = x.word3[k];
        w[4] = x.buffer[k];
      }
      uint32_t value;
      if (field(line, "dev", value, false)) w[2] = value << 16;
      if (field(line, "ccw", value, false)) w[3] = value;
      if (field(line, "buf", value, false)) w[4] = value;
      if (!parse_error_.empty()) return false;
      ok = model_->slice_op(w);

    } else if (key == "cpl" || key == "exec") {
      if (!field(line, "k", k, true)) return false;
      auto cs = line.fields.find("cs");
      if (cs == line.fields.end() || !completion_codes.count(cs->second))
        return error(line, "cs= must be ok, error, retry or aborted");
      uint32_t sense = 0, device = x.device < 0 ? 0 : static_cast<uint32_t>(x.device);
      field(line, "sense", sense, false);
      field(line, "dev", device, false);
      if (!parse_error_.empty()) return false;
      if (!resolve_rx(line, static_cast<int>(ox), rx, false, 0)) return false;
      w[0] = (CPL_TYPE << 28) | (completion_codes.at(cs->second) << 24) | (rx & 0xFFF);
      w[1] = (device << 16) | (k & 0xFFFF);
      w[2] = sense;
      ok = key == "cpl" ? model_->backend_completion(w) : model_->backend_execute(w);

    } else if (key == "credit" || key == "retryiu" || key == "status") {
      if (!resolve_rx(line, static_cast<int>(ox), rx, true, 0)) return false;
      int bytes = 8;
      if (key == "credit") {
        uint32_t limit, window = x.window_named ? static_cast<uint32_t>(x.window) : 0;
        if (!field(line, "limit", limit, true)) return false;
        field(line, "win", window, false);
        if (!parse_error_.empty()) return false;
        x.window = static_cast<int>(window & 0xFF);
        x.window_named = true;
        w[0] = (IU_CREDIT << 28) | ((limit & 0xFFFF) << 8) | (window & 0xFF);
      } else if (key == "retryiu") {
        if (!field(line, "k", k, true)) return false;
        w[0] = (IU_RETRY << 28) | ((k & 0xFFFF) << 8);
      } else {
        auto st = line.fields.find("st");
        if (st == line.fields.end() || !status_codes.count(st->second))
          return error(line, "st= must be good, unit_check, busy, link_error, aborted or protocol");
        uint32_t sense = 0, device = x.device < 0 ? 0 : static_cast<uint32_t>(x.device);
        field(line, "k", k, false);
        field(line, "sense", sense, false);
        field(line, "dev", device, false);
        if (!parse_error_.empty()) return false;
        w[0] = (IU_STATUS << 28) | (status_codes.at(st->second) << 24) | ((k & 0xFFFF) << 8);
        w[2] = sense;
        w[3] = device << 16;
        bytes = 16;
      }
      w[1] = (ox << 16) | (rx & 0xFFFF);
      ok = model_->channel_outbound(w, bytes);

    }
  }

  if (!ok) {
    refused_ = true;
    refusal_ = model_->last_error();
    refusal_line_ = line.number;
  }
  return true;
}

ScenarioResult Scenario::run(const std::string& text) {
  ScenarioResult result;
  std::istringstream input(text);
  std::string raw;
  int number = 0;
  int expects = 0;
  bool expect_ok = false;
  std::string expect_text;

  while (std::getline(input, raw)) {
    ++number;
    size_t hash = raw.find('#');
    if (hash != std::string::npos) raw.resize(hash);
    std::istringstream first_word(raw);
    std::string keyword;
    first_word >> keyword;
    Line line;
    line.number = number;
    line.keyword = keyword;
    if (keyword.empty()) continue;

    // Expectation
    if (keyword == "expect") {
      ++expects;
      std::istringstream rest(raw);
      std::string word, kind, extra;
      rest >> word >> kind;
      if (kind == "ok" && !(rest >> extra)) {
        expect_ok = true;
      } else if (kind == "violation") {
        std::getline(rest, expect_text);
        size_t start = expect_text.find_first_not_of(" \t");
        expect_text = start == std::string::npos ? "" : expect_text.substr(start);
        while (!expect_text.empty() && std::isspace(static_cast<unsigned char>(expect_text.back())))
          expect_text.pop_back();
        if (expect_text.empty()) {
          error(line, "'expect violation' needs the text to look for");
          break;
        }
      } else {
        error(line, "expected 'expect ok' or 'expect violation <text>'");
        break;
      }
      continue;
    }

    // Headers
    if (keyword != "repeat" && !parse_line(raw, number, -1, line)) break;
    if (line.keyword == "variant" || line.keyword == "window" || line.keyword == "slots" ||
        line.keyword == "park" || line.keyword == "windows" || line.keyword == "ackslack" ||
        line.keyword == "watch") {
      if (!header(line)) break;
      continue;
    }

    // Events, repeated or single
    if (refused_) continue;
    if (line.keyword == "repeat") {
      std::istringstream rest(raw);
      std::string word, count_text;
      rest >> word >> count_text;
      uint32_t count;
      std::string body;
      std::getline(rest, body);
      if (!parse_number(count_text, -1, count) || count == 0 || count > 100000) {
        error(line, "repeat needs a count from 1 to 100000");
        break;
      }
      for (uint32_t i = 0; i < count && !refused_ && parse_error_.empty(); ++i) {
        Line inner;
        if (!parse_line(body, number, static_cast<int>(i), inner)) break;
        if (inner.keyword.empty() || inner.keyword == "repeat" || inner.keyword == "expect") {
          error(line, "repeat needs one event");
          break;
        }
        event(inner);
      }
      if (!parse_error_.empty()) break;
      continue;
    }
    if (!event(line)) break;
  }

  if (parse_error_.empty() && variant_ < 0) parse_error_ = "no 'variant' line";
  if (parse_error_.empty() && expects != 1)
    parse_error_ = expects == 0 ? "no 'expect' line" : "more than one 'expect' line";
  if (!parse_error_.empty()) {
    result.detail = "parse error, " + parse_error_;
    return result;
  }

  if (!model_) model_ = std::make_unique<FiconModel>(variant_, sizes_);
  if (!refused_ && !model_->final_check()) {
    refused_ = true;
    refusal_ = model_->last_error();
    refusal_line_ = number;
  }

  std::string seen = refused_ ? "violation at line " + std::to_string(refusal_line_) + ": " + refusal_ : "ok";
  if (expect_ok) {
    result.passed = !refused_;
    result.detail = result.passed ? "ok" : "expected ok, got " + seen;
  } else {
    result.passed = refused_ && refusal_.find(expect_text) != std::string::npos;
    result.detail = result.passed ? seen : "expected violation '" + expect_text + "', got " + seen;
  }
  return result;
}

}  // namespace ficon
