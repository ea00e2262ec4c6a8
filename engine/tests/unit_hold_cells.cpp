// Hold-cell planner
#include <algorithm>
#include <cctype>
#include <limits>
#include <map>
#include <string>
#include <vector>

#include "check.h"
#include "plan.h"

static const double margin = 0.02;

static clutha::DelayCell cell(const std::string& master, double fast, double slow, double area) {
  clutha::DelayCell value;
  value.master = master;
  value.delay_fast_min = fast;
  value.delay_slow_max = slow;
  value.area = area;
  return value;
}

static clutha::LinkSlack link(const std::string& receiver, double hold_fast, double setup_slow) {
  clutha::LinkSlack value;
  value.to_inst = receiver;
  value.to_pin = "SCD";
  value.hold_fast = hold_fast;
  value.setup_fast = 10.0;
  value.hold_slow = 1.0;
  value.setup_slow = setup_slow;
  return value;
}

static std::string lower(std::string text) {
  std::transform(text.begin(), text.end(), text.begin(), [](unsigned char c) { return std::tolower(c); });
  return text;
}

static const double early = 0.95, late = 1.05, setup_margin = 0.10;

// Smallest area of up to four cells that closes hold at both corners with the derates and keeps the setup margin
static double cheapest_area(const clutha::LinkSlack& slack, const std::vector<clutha::DelayCell>& cells) {
  double best = std::numeric_limits<double>::infinity();
  std::vector<int> pick;
  auto visit = [&](auto&& self, size_t first, double fast, double slow, double area) -> void {
    if (!pick.empty() && slack.hold_fast + early * fast >= margin && slack.hold_slow + early * slow >= margin &&
        slack.setup_fast - late * fast >= setup_margin && slack.setup_slow - late * slow >= setup_margin)
      best = std::min(best, area);
    if (pick.size() == 4) return;
    for (size_t i = first; i < cells.size(); ++i) {
      pick.push_back(static_cast<int>(i));
      self(self, i, fast + cells[i].delay_fast_min, slow + cells[i].delay_slow_max, area + cells[i].area);
      pick.pop_back();
    }
  };
  visit(visit, 0, 0.0, 0.0, 0.0);
  return best;
}

static clutha::DelayCell full_cell(const std::string& master, double fast_min, double fast_max, double slow_min,
                                   double slow_max, double area) {
  clutha::DelayCell value = cell(master, fast_min, slow_max, area);
  value.delay_fast_max = fast_max;
  value.delay_slow_min = slow_min;
  return value;
}

static clutha::LinkSlack corner_link(double hold_fast, double hold_slow, double setup) {
  clutha::LinkSlack value;
  value.to_inst = "u_b.r0_reg";
  value.to_pin = "SCD";
  value.hold_fast = hold_fast;
  value.hold_slow = hold_slow;
  value.setup_fast = setup;
  value.setup_slow = setup;
  return value;
}

static const clutha::DelayCell sd3 = full_cell("sg13g2_dlygate4sd3_1", 0.25, 0.27, 0.58, 0.61, 16.33);

// Each corner's own deficit is covered by that corner's delays
static void check_corners() {
  check::section("each corner covers its own deficit");
  // -0.40 fast and -1.08 slow at a 0.06 ns margin: two cells give 2 * 0.58 * 0.95 = 1.10 ns slow, short of
  // 1.14, and three give 1.65 ns slow and 0.71 ns fast
  clutha::HoldPlan plan = clutha::plan_hold_cells({corner_link(-0.40, -1.08, 5.0)}, {sd3}, 0.06);
  CHECK_EQ(plan.fixes.size(), 1u);
  CHECK_EQ(plan.left.size(), 0u);
  if (plan.fixes.size() == 1) {
    std::cout << "   " << plan.fixes[0].cells.size() << " cells" << std::endl;
    CHECK_EQ(plan.fixes[0].cells.size(), 3u);
  }

  // the slow corner alone short of hold also gets cells
  plan = clutha::plan_hold_cells({corner_link(0.50, -0.20, 5.0)}, {sd3}, 0.06);
  CHECK_EQ(plan.fixes.size(), 1u);
  if (plan.fixes.size() == 1) CHECK_EQ(plan.fixes[0].cells.size(), 1u);
}

// Minimum delays are derated by 0.95 and maximum delays by 1.05, and the setup margin is kept
static void check_derates() {
  check::section("derates and setup margin");
  // four cells give 1.00 ns fast, but 0.95 ns derated, short of the 0.99 ns that -0.93 ns needs at 0.06 ns
  clutha::HoldPlan plan = clutha::plan_hold_cells({corner_link(-0.93, -0.60, 2.46)}, {sd3}, 0.06);
  CHECK_EQ(plan.fixes.size(), 0u);
  CHECK_EQ(plan.left.size(), 1u);
  if (plan.left.size() == 1) CHECK_EQ(plan.left[0].reason, std::string("deficit_too_large"));

  // three cells take 3 * 0.61 * 1.05 = 1.92 ns of setup; 1.99 ns of room leaves 0.07 ns, under the 0.10 ns margin
  std::vector<clutha::LinkSlack> links = {corner_link(-0.60, -0.60, 1.99), corner_link(-0.60, -0.60, 2.05)};
  plan = clutha::plan_hold_cells(links, {sd3}, 0.06);
  CHECK_EQ(plan.fixes.size(), 1u);
  CHECK_EQ(plan.left.size(), 1u);
  if (plan.fixes.size() == 1) CHECK_EQ(plan.fixes[0].link, 1);
  if (plan.left.size() == 1) {
    CHECK_EQ(plan.left[0].link, 0);
    CHECK_EQ(plan.left[0].reason, std::string("no_setup_room"));
  }

  // the margin is an option, and 0 ns lets the first link take its cells
  clutha::HoldOptions options;
  options.hold_margin = 0.06;
  options.setup_margin = 0.0;
  plan = clutha::plan_hold_cells(links, {sd3}, options);
  CHECK_EQ(plan.fixes.size(), 2u);
  CHECK_EQ(plan.left.size(), 0u);
}

// Each cell is timed at the load that follows it
static void check_loads() {
  check::section("each cell at its own load");
  // a cell is slow into another cell and fast into the receiver, whose load differs by link
  clutha::DelayCell light = cell("sg13g2_buf_1", 0.10, 0.20, 7.26);
  std::vector<std::pair<int, int>> asked;
  clutha::HoldOptions options;
  options.hold_margin = 0.0;
  options.setup_margin = 0.0;
  options.stage = [&](int, int next, int link) {
    asked.push_back({next, link});
    double delay = next >= 0 ? 0.30 : (link == 0 ? 0.10 : 0.20);
    return clutha::StageDelay{delay, delay, delay, delay};
  };
  // needs 0.35 ns: two cells give (0.30 + 0.10) * 0.95 = 0.38 ns on link 0; link 1 needs 0.45 ns and gets
  // (0.30 + 0.20) * 0.95 = 0.475 ns from two cells
  std::vector<clutha::LinkSlack> links = {corner_link(-0.35, -0.35, 5.0), corner_link(-0.45, -0.45, 5.0)};
  clutha::HoldPlan plan = clutha::plan_hold_cells(links, {light}, options);
  CHECK_EQ(plan.fixes.size(), 2u);
  for (const clutha::HoldFix& fix : plan.fixes) CHECK_MSG(fix.cells.size() == 2, "link " << fix.link << ": " << fix.cells.size() << " cells");
  bool receiver_asked[2] = {false, false};
  for (const auto& [next, link] : asked)
    if (next < 0 && link >= 0 && link < 2) receiver_asked[link] = true;
  CHECK(receiver_asked[0] && receiver_asked[1]);

  // with the fixed figures every cell gives 0.095 ns, so four are needed on link 0 and link 1 is left
  options.stage = nullptr;
  plan = clutha::plan_hold_cells(links, {light}, options);
  CHECK_EQ(plan.fixes.size(), 1u);
  if (plan.fixes.size() == 1) CHECK_EQ(plan.fixes[0].cells.size(), 4u);
}

int main() {
  return check::run("unit_hold_cells", [] {
    const std::vector<clutha::DelayCell> cells = {
        cell("sg13g2_buf_1", 0.04, 0.09, 7.0),
        cell("sg13g2_dlygate4sd1_1", 0.10, 0.22, 12.0),
        cell("sg13g2_dlygate4sd2_1", 0.18, 0.40, 13.0),
        cell("sg13g2_dlygate4sd3_1", 0.27, 0.60, 15.0),
    };
    std::vector<clutha::LinkSlack> links = {
        link("u_a.r0_reg", -0.105, 5.0),  // 0: one sd2 (13) beats sd1 + buf (19)
        link("u_a.r1_reg", -0.295, 5.0),  // 1: two sd2 (26) beat sd3 + sd1 (27)
        link("u_a.r2_reg", -0.200, 0.1),  // 2: no setup room
        link("u_a.r3_reg", -0.105, 0.45), // 3: setup room only for sd1 + buf
        link("u_a.r4_reg", -0.100, 5.0),  // 4: dont-touch receiver
        link("u_a.r5_reg", -0.100, 5.0),  // 5: into a lockup latch
        link("u_a.r6_reg", 0.300, 5.0),   // 6: holds
        link("u_a.r7_reg", margin, 5.0),  // 7: exactly at the margin
        link("u_a.r8_reg", 0.300, 5.0),   // 8: dont-touch, but holds
    };
    links[2].setup_fast = 0.1;
    links[4].receiver_dont_touch = true;
    links[5].latch_link = true;
    links[8].receiver_dont_touch = true;

    clutha::HoldPlan plan = clutha::plan_hold_cells(links, cells, margin);

    std::map<std::string, clutha::DelayCell> by_name;
    for (const clutha::DelayCell& value : cells) by_name[value.master] = value;
    std::map<int, std::vector<std::string>> fixed;
    std::map<int, std::string> left;
    for (const clutha::HoldFix& fix : plan.fixes) {
      CHECK_MSG(fixed.count(fix.link) == 0, "link " << fix.link << " fixed twice");
      fixed[fix.link] = fix.cells;
    }
    for (const clutha::HoldLeft& entry : plan.left) {
      CHECK_MSG(left.count(entry.link) == 0, "link " << entry.link << " left twice");
      CHECK_MSG(fixed.count(entry.link) == 0, "link " << entry.link << " both fixed and left");
      left[entry.link] = lower(entry.reason);
    }

    // every fix closes hold, keeps setup and costs no more than the cheapest choice
    check::section("fixes close hold at least cost");
    for (const auto& [index, names] : fixed) {
      CHECK_MSG(index >= 0 && index < static_cast<int>(links.size()), "link " << index);
      if (index < 0 || index >= static_cast<int>(links.size())) continue;
      double fast = 0, slow = 0, area = 0;
      for (const std::string& name : names) {
        CHECK_MSG(by_name.count(name) == 1, "unknown cell " << name);
        if (by_name.count(name) == 0) continue;
        fast += by_name[name].delay_fast_min;
        slow += by_name[name].delay_slow_max;
        area += by_name[name].area;
      }
      const clutha::LinkSlack& slack = links[index];
      std::cout << "   link " << index << ": " << names.size() << " cells, area " << area << std::endl;
      CHECK_MSG(!names.empty(), "link " << index << " fixed with no cell");
      CHECK_MSG(slack.hold_fast + early * fast >= margin, "link " << index << " hold left " << slack.hold_fast + early * fast);
      CHECK_MSG(slack.setup_slow - late * slow >= setup_margin, "link " << index << " setup left " << slack.setup_slow - late * slow);
      CHECK_MSG(area <= cheapest_area(slack, cells) + 1e-9, "link " << index << " area " << area << ", cheapest "
                                                                  << cheapest_area(slack, cells));
    }

    check::section("hand-computed choices");
    auto sorted = [](std::vector<std::string> names) {
      std::sort(names.begin(), names.end());
      return names;
    };
    CHECK_EQ(fixed.count(0), 1u);
    CHECK_EQ(fixed.count(1), 1u);
    CHECK_EQ(fixed.count(3), 1u);
    if (fixed.count(0)) CHECK(sorted(fixed[0]) == std::vector<std::string>{"sg13g2_dlygate4sd2_1"});
    if (fixed.count(1))
      CHECK(sorted(fixed[1]) == (std::vector<std::string>{"sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd2_1"}));
    if (fixed.count(3)) CHECK(sorted(fixed[3]) == (std::vector<std::string>{"sg13g2_buf_1", "sg13g2_dlygate4sd1_1"}));

    check::section("links left with their reasons");
    CHECK_EQ(left.count(2), 1u);
    CHECK_EQ(left.count(4), 1u);
    CHECK_EQ(left.count(5), 1u);
    if (left.count(2)) CHECK_MSG(left[2].find("setup") != std::string::npos, "reason: " << left[2]);
    if (left.count(4)) CHECK_MSG(left[4].find("dont") != std::string::npos && left[4].find("touch") != std::string::npos,
                                 "reason: " << left[4]);
    if (left.count(5)) CHECK_MSG(left[5].find("latch") != std::string::npos, "reason: " << left[5]);
    for (const auto& [index, reason] : left) std::cout << "   link " << index << " left: " << reason << std::endl;

    check::section("links that hold are not touched");
    for (int index : {6, 7, 8}) {
      CHECK_MSG(fixed.count(index) == 0, "link " << index << " fixed");
      CHECK_MSG(left.count(index) == 0, "link " << index << " left");
    }
    CHECK_EQ(fixed.size() + left.size(), 6u);

    check_corners();
    check_derates();
    check_loads();
  });
}
