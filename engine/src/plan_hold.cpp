// Hold-cell planner
#include <algorithm>
#include <cmath>
#include <string>

#include "plan.h"

namespace clutha {

namespace {

// Slack in ns and area in um2 that count as equal, so that sums of Liberty figures compare as written
constexpr double kTolerance = 1e-9;

struct Candidate {
  std::vector<int> cells;  // from the receiver's side
  double area = 0;
};

// Every string of one to `longest` cells, in every order, since a cell's load is the input of the one after it
std::vector<Candidate> candidates(const std::vector<DelayCell>& cells, int longest) {
  std::vector<Candidate> all;
  std::vector<Candidate> last = {Candidate{}};
  for (int length = 1; length <= longest; ++length) {
    std::vector<Candidate> grown;
    for (const Candidate& base : last)
      for (int i = 0; i < int(cells.size()); ++i) {
        Candidate next = base;
        next.cells.push_back(i);
        next.area += cells[i].area;
        grown.push_back(std::move(next));
      }
    all.insert(all.end(), grown.begin(), grown.end());
    last = std::move(grown);
  }
  return all;
}

StageDelay fixed_delay(const DelayCell& cell) {
  StageDelay delay;
  delay.fast_min = cell.delay_fast_min;
  delay.fast_max = cell.delay_fast_max < 0 ? cell.delay_fast_min : cell.delay_fast_max;
  delay.slow_max = cell.delay_slow_max;
  delay.slow_min = cell.delay_slow_min < 0 ? cell.delay_slow_max : cell.delay_slow_min;
  return delay;
}

StageDelay checked(const StageDelay& delay, const DelayCell& cell) {
  for (double value : {delay.fast_min, delay.fast_max, delay.slow_min, delay.slow_max})
    if (!std::isfinite(value) || value < 0) throw InputError("delay cell " + cell.master + " has no usable delay at its load");
  return delay;
}

void add(StageDelay& sum, const StageDelay& delay) {
  sum.fast_min += delay.fast_min;
  sum.fast_max += delay.fast_max;
  sum.slow_min += delay.slow_min;
  sum.slow_max += delay.slow_max;
}

}  // namespace

HoldPlan plan_hold_cells(const std::vector<LinkSlack>& links, const std::vector<DelayCell>& cells, const HoldOptions& options) {
  for (const DelayCell& cell : cells) {
    if (cell.master.empty()) throw InputError("delay cell without a master name");
    if (!(cell.delay_fast_min > 0) || cell.delay_slow_max < 0 || cell.area < 0)
      throw InputError("delay cell " + cell.master + " has no usable delay or area");
  }
  if (options.max_cells < 1) throw InputError("a hold-cell string must allow at least one cell");
  if (!(options.early_derate > 0) || !(options.late_derate > 0)) throw InputError("hold-cell derates must be positive");
  if (!std::isfinite(options.hold_margin) || !std::isfinite(options.setup_margin))
    throw InputError("hold and setup margins must be numbers");

  auto stage = [&](int cell, int next, int link) {
    return checked(options.stage ? options.stage(cell, next, link) : fixed_delay(cells[cell]), cells[cell]);
  };
  std::vector<Candidate> strings;
  std::vector<std::vector<StageDelay>> inner;  // [cell][next]

  HoldPlan plan;
  for (int i = 0; i < int(links.size()); ++i) {
    const LinkSlack& link = links[i];
    double hold = std::min(link.hold_fast, link.hold_slow);
    if (!(hold < options.hold_margin)) continue;
    if (link.receiver_dont_touch) {
      plan.left.push_back({i, "dont_touch_receiver"});
      continue;
    }
    if (link.latch_link) {
      plan.left.push_back({i, "latch_timing"});
      continue;
    }
    if (link.port_link && options.leave_port_links) {
      plan.left.push_back({i, "port_link_after_route"});
      continue;
    }
    if (cells.empty()) throw InputError("hold cells are needed but no delay cell was found in the Liberty files");

    // Look up the delays inside a string once, since they do not depend on the link
    if (strings.empty()) {
      strings = candidates(cells, options.max_cells);
      inner.assign(cells.size(), std::vector<StageDelay>(cells.size()));
      for (int a = 0; a < int(cells.size()); ++a)
        for (int b = 0; b < int(cells.size()); ++b) inner[a][b] = stage(a, b, i);
    }
    std::vector<StageDelay> last(cells.size());
    for (int a = 0; a < int(cells.size()); ++a) last[a] = stage(a, -1, i);

    // Keep the closing string of least area, then fewest cells, then least slow-corner delay
    const Candidate* chosen = nullptr;
    double chosen_slow = 0;
    bool covers = false;
    for (const Candidate& option : strings) {
      StageDelay sum = last[option.cells[0]];
      for (size_t j = 1; j < option.cells.size(); ++j) add(sum, inner[option.cells[j]][option.cells[j - 1]]);
      double fast_min = sum.fast_min * options.early_derate, slow_min = sum.slow_min * options.early_derate;
      double fast_max = sum.fast_max * options.late_derate, slow_max = sum.slow_max * options.late_derate;
      if (link.hold_fast + fast_min < options.hold_margin - kTolerance) continue;
      if (link.hold_slow + slow_min < options.hold_margin - kTolerance) continue;
      covers = true;
      if (link.setup_fast - fast_max < options.setup_margin - kTolerance) continue;
      if (link.setup_slow - slow_max < options.setup_margin - kTolerance) continue;
      bool better = !chosen || option.area < chosen->area - kTolerance;
      if (chosen && std::fabs(option.area - chosen->area) <= kTolerance)
        better = option.cells.size() < chosen->cells.size() ||
                 (option.cells.size() == chosen->cells.size() && slow_max < chosen_slow - kTolerance);
      if (better) {
        chosen = &option;
        chosen_slow = slow_max;
      }
    }
    if (chosen) {
      HoldFix fix{i, {}};
      for (int c : chosen->cells) fix.cells.push_back(cells[c].master);
      plan.fixes.push_back(std::move(fix));
    } else {
      plan.left.push_back({i, covers ? "no_setup_room" : "deficit_too_large"});
    }
  }
  return plan;
}

HoldPlan plan_hold_cells(const std::vector<LinkSlack>& links, const std::vector<DelayCell>& cells, double hold_margin) {
  HoldOptions options;
  options.hold_margin = hold_margin;
  return plan_hold_cells(links, cells, options);
}

}  // namespace clutha
