// Hold-cell test support
#pragma once

#include <cctype>
#include <cmath>

#include "timing_support.h"

namespace holdfix {

// Sign-off derates on the delays of inserted cells: minimum delays early, maximum delays late
constexpr double kEarlyDerate = 0.95;
constexpr double kLateDerate = 1.05;

constexpr double kHoldMargin = 0.06;
constexpr double kDefaultSetupMargin = 0.10;
constexpr double kRowMicrons = 3.78;

// Allow 5 ps between a slack that the test computes from Liberty and the planner's own, which may take another wire
// length between the cells
constexpr double kLoadTolerance = 0.005;

inline const std::vector<std::string>& candidates() {
  static const std::vector<std::string> names = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1",
                                                 "sg13g2_dlygate4sd3_1", "sg13g2_buf_1"};
  return names;
}

inline bool is_candidate(const std::string& master) {
  return std::find(candidates().begin(), candidates().end(), master) != candidates().end();
}

// Liberty tables

struct Table {
  std::vector<double> slew, load;
  std::vector<std::vector<double>> values;

  double lookup(double at_slew, double at_load) const {
    auto bracket = [](const std::vector<double>& axis, double x, size_t& k, double& f) {
      k = 0;
      while (k + 2 < axis.size() && x > axis[k + 1]) ++k;
      f = (x - axis[k]) / (axis[k + 1] - axis[k]);
    };
    size_t i = 0, j = 0;
    double fi = 0, fj = 0;
    bracket(slew, at_slew, i, fi);
    bracket(load, at_load, j, fj);
    double low = values[i][j] + fj * (values[i][j + 1] - values[i][j]);
    double high = values[i + 1][j] + fj * (values[i + 1][j + 1] - values[i + 1][j]);
    return low + fi * (high - low);
  }
};

struct Arc {
  Table cell_rise, cell_fall, rise_transition, fall_transition;
};

// Text of the group that opens at the first occurrence of head at or after from, braces included
inline std::string group(const std::string& text, const std::string& head, size_t from = 0) {
  size_t at = text.find(head, from);
  if (at == std::string::npos) return "";
  size_t open = text.find('{', at);
  if (open == std::string::npos) return "";
  int depth = 0;
  for (size_t k = open; k < text.size(); ++k) {
    if (text[k] == '{') ++depth;
    if (text[k] == '}' && --depth == 0) return text.substr(at, k + 1 - at);
  }
  return "";
}

inline std::vector<double> numbers(const std::string& text) {
  std::vector<double> values;
  std::string cleaned;
  for (char c : text) cleaned += (c == ',' || c == '"' || c == '\\') ? ' ' : c;
  std::istringstream in(cleaned);
  double value = 0;
  while (in >> value) values.push_back(value);
  return values;
}

// Quoted text of the first call of name inside a group, as in index_1 ("...")
inline std::string call(const std::string& text, const std::string& name) {
  size_t at = text.find(name + " (");
  if (at == std::string::npos) return "";
  size_t close = text.find(");", at);
  return close == std::string::npos ? "" : text.substr(at + name.size() + 2, close - at - name.size() - 2);
}

inline Table table(const std::string& timing, const std::string& name, bool& ok) {
  Table result;
  std::string body = group(timing, name + " (");
  result.slew = numbers(call(body, "index_1"));
  result.load = numbers(call(body, "index_2"));
  std::vector<double> flat = numbers(call(body, "values"));
  if (result.slew.size() < 2 || result.load.size() < 2 || flat.size() != result.slew.size() * result.load.size()) {
    ok = false;
    return result;
  }
  for (size_t i = 0; i < result.slew.size(); ++i)
    result.values.emplace_back(flat.begin() + i * result.load.size(), flat.begin() + (i + 1) * result.load.size());
  return result;
}

// One corner's Liberty file, read once
class Library {
 public:
  Library(const std::string& path, double cap_per_um) : path_(path), cap_per_um_(cap_per_um) {
    text_ = cli::read_text(path);
    CHECK_MSG(!text_.empty(), "Liberty file missing or empty: " << path);
  }

  double cap_per_um() const { return cap_per_um_; }

  // Input capacitance of a pin, in pF
  double capacitance(const std::string& cell, const std::string& pin) const {
    std::string body = group(group(text_, "cell (" + cell + ")"), "pin (" + pin + ")");
    for (size_t at = body.find("capacitance :"); at != std::string::npos; at = body.find("capacitance :", at + 1))
      if (at > 0 && std::isspace(static_cast<unsigned char>(body[at - 1]))) return std::stod(body.substr(at + 13));
    CHECK_MSG(false, path_ << ": no capacitance for " << cell << "/" << pin);
    throw std::runtime_error("Liberty capacitance missing");
  }

  Arc arc(const std::string& cell, const std::string& from, const std::string& to) const {
    std::string pin = group(group(text_, "cell (" + cell + ")"), "pin (" + to + ")");
    std::string timing;
    for (size_t at = pin.find("timing ()"); at != std::string::npos; at = pin.find("timing ()", at + 1)) {
      std::string candidate = group(pin, "timing ()", at);
      if (candidate.find("related_pin : \"" + from + "\"") != std::string::npos) {
        timing = candidate;
        break;
      }
    }
    bool ok = !timing.empty();
    Arc result;
    if (ok) {
      result.cell_rise = table(timing, "cell_rise", ok);
      result.cell_fall = table(timing, "cell_fall", ok);
      result.rise_transition = table(timing, "rise_transition", ok);
      result.fall_transition = table(timing, "fall_transition", ok);
    }
    CHECK_MSG(ok, path_ << ": no delay tables from " << from << " to " << to << " of " << cell);
    if (!ok) throw std::runtime_error("Liberty arc missing");
    return result;
  }

 private:
  std::string path_;
  std::string text_;
  double cap_per_um_ = 0;
};

struct Delay {
  double min = 0;
  double max = 0;
};

// Delay of a buffer at a load, with its input slew taken as its own output slew at that load
inline Delay cell_delay(const Library& library, const std::string& cell, double load) {
  Arc arc = library.arc(cell, "A", "X");
  double slew = arc.cell_rise.slew.front();
  for (int i = 0; i < 4; ++i)
    slew = 0.5 * (arc.rise_transition.lookup(slew, load) + arc.fall_transition.lookup(slew, load));
  double rise = arc.cell_rise.lookup(slew, load), fall = arc.cell_fall.lookup(slew, load);
  return {std::min(rise, fall), std::max(rise, fall)};
}

struct Corners {
  Library fast;
  Library slow;
};

// Liberty files and wire capacitance that the timing views of timing_support.h name
inline Corners kit_corners(const std::string& home) {
  return {Library(home + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib", 0.17),
          Library(home + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib", 0.19)};
}

struct StringDelay {
  Delay fast;
  Delay slow;
};

// One cell driving a pin and one row height of wire
inline StringDelay cell_at(const Corners& corners, const std::string& cell, const std::string& load_cell,
                           const std::string& load_pin) {
  StringDelay result;
  for (const Library* library : {&corners.fast, &corners.slow}) {
    double load = library->capacitance(load_cell, load_pin) + library->cap_per_um() * kRowMicrons * 1e-3;
    (library == &corners.fast ? result.fast : result.slow) = cell_delay(*library, cell, load);
  }
  return result;
}

// Sum of the delays of a string of cells, listed from the receiver, each driving the next one's input or the
// receiving pin
inline StringDelay string_delay(const Corners& corners, const std::vector<std::string>& cells,
                                const std::string& receiver_cell, const std::string& receiver_pin) {
  StringDelay total;
  for (size_t k = 0; k < cells.size(); ++k) {
    StringDelay one = k == 0 ? cell_at(corners, cells[k], receiver_cell, receiver_pin) : cell_at(corners, cells[k], cells[k - 1], "A");
    total.fast.min += one.fast.min;
    total.fast.max += one.fast.max;
    total.slow.min += one.slow.min;
    total.slow.max += one.slow.max;
  }
  return total;
}

// Least ratio of derated slow-corner maximum delay to derated fast-corner minimum delay over the candidates, at every
// load that a cell can see in a string. A string of any length that adds D to the fast corner's hold slack takes at
// least D times this ratio off the slow corner's setup slack.
inline double least_slow_per_fast(const Corners& corners, const std::string& receiver_cell, const std::string& receiver_pin) {
  double least = 1e9;
  for (const std::string& cell : candidates()) {
    std::vector<std::pair<std::string, std::string>> loads = {{receiver_cell, receiver_pin}};
    for (const std::string& next : candidates()) loads.push_back({next, "A"});
    for (const auto& [load_cell, load_pin] : loads) {
      StringDelay one = cell_at(corners, cell, load_cell, load_pin);
      least = std::min(least, kLateDerate * one.slow.max / (kEarlyDerate * one.fast.min));
    }
  }
  return least;
}

// Link slacks of a links view
struct Slack {
  double hold_fast = 0.3;
  double setup_fast = 15.0;
  double hold_slow = 0.3;
  double setup_slow = 15.0;
};

// Links view of a stitched design: the timing view plus a record at both corners for every chain link, keyed by
// "to_inst to_pin"; links not in the map hold with ample setup room
inline std::string links_view(const cli::View& view, const std::vector<cli::DefChain>& segments, const std::string& home,
                              const std::map<std::string, Slack>& slacks, const std::map<std::string, double>& skew = {}) {
  std::string text = timing::timing_view(view, segments, skew, home);
  for (const auto& link : timing::chain_links(segments)) {
    auto found = slacks.find(link[2] + " " + link[3]);
    Slack slack = found == slacks.end() ? Slack{} : found->second;
    text += "link fast " + cli::join(link) + " " + timing::number(slack.hold_fast) + " " + timing::number(slack.setup_fast) + "\n";
    text += "link slow " + cli::join(link) + " " + timing::number(slack.hold_slow) + " " + timing::number(slack.setup_slow) + "\n";
  }
  return text;
}

// The given setup with its hold margin set to the one these tests use
inline std::string setup_with_margin(const std::string& setup_path, const std::string& path, const std::string& extra = "") {
  std::string text = cli::replace_line(cli::read_text(setup_path), "hold_margin ", "hold_margin " + timing::number(kHoldMargin));
  CHECK_MSG(!text.empty(), setup_path << " has no hold_margin record");
  cli::write_text(path, text + extra);
  return path;
}

struct Run {
  cli::Result result;
  std::string out, report, summary;
  cli::View after;  // the design with the change list applied
  bool applied = false;
};

inline Run run(const std::string& design, const std::string& setup, const std::string& scandef, const std::string& links,
               const std::string& work, const std::string& tag) {
  Run run;
  run.out = work + "/" + tag;
  run.result = cli::run({"holdfix", "--design", design, "--setup", setup, "--scandef", scandef, "--timing", links, "--out", run.out},
                        work, tag);
  CHECK_MSG(run.result.status == 0, tag << ": holdfix exits " << run.result.status);
  if (run.result.status != 0) std::cout << run.result.all() << std::endl;
  run.report = cli::read_text(run.out + "/holdfix.rpt");
  run.summary = cli::read_text(run.out + "/summary.json");
  run.after = cli::load_view(design);
  if (run.result.status != 0) return run;
  cli::ChangeList list;
  std::string error;
  run.applied = cli::parse_changes(cli::read_text(run.out + "/changes.txt"), list, error) && cli::apply_changes(run.after, list, error);
  CHECK_MSG(run.applied, tag << ": change list does not apply: " << error);
  if (run.applied) CHECK_EQ(list.step, std::string("holdfix"));
  return run;
}

// Delay cells in front of a receiving pin after the change, from the receiver's side, and the net that feeds them
inline std::vector<std::string> cells_before(const cli::View& view, const std::string& inst, const std::string& pin,
                                             std::string& source) {
  std::vector<std::string> cells;
  source = inst == "PIN" ? (view.ports.count(pin) ? view.ports.at(pin).net : "") : view.net_of(inst, pin);
  for (int guard = 0; guard < 16 && !source.empty(); ++guard) {
    auto drivers = view.drivers(source);
    if (drivers.size() != 1 || !is_candidate(view.master_of(drivers[0].first))) break;
    cells.push_back(view.master_of(drivers[0].first));
    source = view.net_of(drivers[0].first, "A");
  }
  return cells;
}

// Reason of a link in the report's hold paths left, empty when the link is not there
inline std::string left_reason(const std::string& report, const std::string& inst, const std::string& pin) {
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Hold paths left"))) {
    std::vector<std::string> row = cli::fields(line);
    for (size_t k = 0; k + 1 < row.size(); ++k)
      if (row[k] == inst && row[k + 1] == pin) return row.back();
  }
  return "";
}

inline double area(const std::vector<std::string>& cells) {
  static const std::map<std::string, double> kit = {{"sg13g2_dlygate4sd1_1", 14.5152}, {"sg13g2_dlygate4sd2_1", 14.5152},
                                                    {"sg13g2_dlygate4sd3_1", 16.3296}, {"sg13g2_buf_1", 7.2576}};
  double total = 0;
  for (const std::string& cell : cells) total += kit.count(cell) ? kit.at(cell) : 1e9;
  return total;
}

inline std::string names(const std::vector<std::string>& cells) {
  return cells.empty() ? std::string("none") : cli::join(cells);
}

// Slacks that a string leaves at each corner, with the planner's derates. The slow corner's hold is taken without
// a derate, the reading that lets the shortest string through.
struct After {
  double hold_fast = 0, hold_slow = 0, setup_fast = 0, setup_slow = 0;
};

inline After slacks_after(const Slack& slack, const StringDelay& delay) {
  return {slack.hold_fast + kEarlyDerate * delay.fast.min, slack.hold_slow + delay.slow.min,
          slack.setup_fast - kLateDerate * delay.fast.max, slack.setup_slow - kLateDerate * delay.slow.max};
}

inline void print_after(const std::string& label, const After& after) {
  std::cout << "   " << label << ": hold " << timing::number(after.hold_fast) << " fast, " << timing::number(after.hold_slow)
            << " slow; setup " << timing::number(after.setup_fast) << " fast, " << timing::number(after.setup_slow) << " slow"
            << std::endl;
}

}  // namespace holdfix
