// Planner data model
#pragma once

#include <algorithm>
#include <cstdint>
#include <functional>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

namespace clutha {

// Bad or unsupported input: the command exits with status 2 and writes nothing.
struct InputError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

enum class Edge { Rise, Fall };

struct Point {
  int64_t x = 0;
  int64_t y = 0;
};

struct Rect {
  int64_t x0 = 0, y0 = 0, x1 = 0, y1 = 0;
};

// Horizontal or vertical piece of wire
struct Wire {
  Point a;
  Point b;
};

// Geometry
struct Element {
  std::string name;
  Point position;           // cell centre, which the scan wire runs between
  Point scan_pin_position;  // receiving scan data pin
  Point q_pin_position;     // output pin whose net the link rides
  int domain = 0;
  Edge edge = Edge::Rise;

  // Critical launcher: its functional output slack lies near the worst at some corner
  bool critical = false;
  double critical_margin = 0;  // output slack above the corner's worst, in ns
  Rect output_box;             // the Q pin and the functional sinks of its net
  std::vector<Wire> output_tree;  // rectilinear spanning tree of the same pins
};

// Rectilinear distance from a point to the nearest wire of a tree
inline int64_t tree_distance(const std::vector<Wire>& tree, Point to) {
  int64_t best = -1;
  for (const Wire& wire : tree) {
    int64_t dx = std::max<int64_t>({std::min(wire.a.x, wire.b.x) - to.x, to.x - std::max(wire.a.x, wire.b.x), 0});
    int64_t dy = std::max<int64_t>({std::min(wire.a.y, wire.b.y) - to.y, to.y - std::max(wire.a.y, wire.b.y), 0});
    if (best < 0 || dx + dy < best) best = dx + dy;
  }
  return best < 0 ? 0 : best;
}

// Wire that a link adds to a critical launcher's functional output net: the distance from the receiver's scan data
// pin to the net's tree, or to the box of its pins where no tree is given
inline int64_t added_wire(const Element& launcher, Point to) {
  if (!launcher.output_tree.empty()) return tree_distance(launcher.output_tree, to);
  const Rect& box = launcher.output_box;
  int64_t dx = std::max<int64_t>({box.x0 - to.x, to.x - box.x1, 0});
  int64_t dy = std::max<int64_t>({box.y0 - to.y, to.y - box.y1, 0});
  return dx + dy;
}

// Spanning tree of a driver and its sinks, each edge laid as an L that leaves its parent horizontally
std::vector<Wire> spanning_tree(Point driver, const std::vector<Point>& sinks);

struct PortPair {
  std::string scan_in;
  std::string scan_out;
  Point in_position;
  Point out_position;
};

struct PlanInput {
  std::vector<std::string> domains;
  std::vector<Element> elements;
  std::vector<PortPair> ports;
  int chains = 0;
  Rect core;
  std::vector<Rect> obstacles;  // macros grown by their halos, hard blockages
  int64_t grid_pitch = 0;       // about two rows
  double critical_weight = 0;   // cost of a DBU added to a critical launcher's output net, in DBU of scan wire
};

// Link cost of the stitch and reorder planners: scan wire, plus the weighted wire that it adds to a critical launcher's
// output net, with `to` the receiver's scan data pin
inline double critical_penalty(const PlanInput& input, int from, Point to) {
  if (from < 0 || from >= int(input.elements.size()) || !input.elements[from].critical) return 0.0;
  return input.critical_weight * double(added_wire(input.elements[from], to));
}

// Result of a stitch or reorder, in shift order from scan-in to scan-out
struct Segment {
  int domain = 0;
  Edge edge = Edge::Rise;
  std::vector<int> elements;
};

struct Chain {
  int port_pair = 0;
  std::vector<Segment> segments;
};

struct StitchPlan {
  std::vector<Chain> chains;
};

enum class LatchCell { None, ActiveLow, ActiveHigh };  // sg13g2_dllrq_1, sg13g2_dlhq_1

// Lockup latch for a crossing; throws InputError for rising to falling.
LatchCell lockup_cell(Edge launch, Edge receive);

// Chain sizes L or L-1, longest first; throws InputError when flops < chains.
std::vector<int> chain_sizes(int flops, int chains);

// Rectilinear distance around obstacles
class DistanceMap {
 public:
  DistanceMap(const Rect& core, const std::vector<Rect>& obstacles, int64_t pitch);
  int64_t distance(Point a, Point b) const;

 private:
  struct Impl;
  std::shared_ptr<Impl> impl_;
};

StitchPlan plan_stitch(const PlanInput& input, const DistanceMap& distance);

// Clock tree at one corner: arrivals of the transition that clocks the sinks below each node
struct ClockTree {
  std::vector<int> parent;  // -1 at the root
  std::vector<double> early;
  std::vector<double> late;
};

struct ElementTiming {
  int clock_node = -1;  // node of the element's clock pin in the tree
  double clk_to_q_min = 0;  // at the present load, which includes the element's link in the present plan
  double clk_to_q_max = 0;
  double setup = 0;
  double hold = 0;
};

struct ReorderInput {
  const PlanInput* base = nullptr;
  StitchPlan current;
  ClockTree fast;                     // hold corner
  ClockTree slow;                     // setup corner, same topology
  std::vector<ElementTiming> fast_timing;  // per element
  std::vector<ElementTiming> slow_timing;
  std::vector<bool> partition_locked;      // per domain*2+edge: no exchanges
  double wire_delay_per_dbu_fast = 0;
  double wire_delay_per_dbu_slow = 0;
  double period = 0;
  double setup_uncertainty = 0;       // test clock, slow corner
  double hold_uncertainty = 0;        // test clock, fast corner
  double hold_margin = 0;
  double hold_cell_cost = 0;          // in DBU of wire, per predicted hold cell
};

struct LinkPrediction {
  int chain = 0;
  int segment = 0;
  int position = 0;  // receiver index within the segment
  double hold_slack = 0;
  double setup_slack = 0;
};

struct ReorderResult {
  StitchPlan plan;
  std::vector<LinkPrediction> links;
  int64_t wirelength_before = 0;
  int64_t wirelength_after = 0;
  int hold_cells_before = 0;
  int hold_cells_after = 0;
};

// Fast-corner hold slack of a link from one element to another. The wire of the launcher's link in the present plan
// is taken off its clock-to-output before the candidate link's wire is added.
double predicted_hold_slack(const ReorderInput& input, int from, int to, const DistanceMap& distance);
ReorderResult plan_reorder(const ReorderInput& input, const DistanceMap& distance);

// Hold cells on the links that the reorder leaves
constexpr double kDefaultSetupMargin = 0.10;  // ns
constexpr double kEarlyDerate = 0.95;
constexpr double kLateDerate = 1.05;
constexpr int kMaxHoldCells = 4;

// A candidate cell with its Liberty delays, not derated, into the load of a scan data pin. A figure left negative
// is taken from the other figure of its corner.
struct DelayCell {
  std::string master;
  double delay_fast_min = 0;  // at the fast corner
  double delay_slow_max = 0;  // at the slow corner
  double area = 0;
  double delay_fast_max = -1;
  double delay_slow_min = -1;
};

// Liberty delays of one cell of a string at its load, not derated
struct StageDelay {
  double fast_min = 0, fast_max = 0, slow_min = 0, slow_max = 0;
};

struct LinkSlack {
  std::string to_inst;
  std::string to_pin;
  double hold_fast = 0;
  double setup_fast = 0;
  double hold_slow = 0;
  double setup_slow = 0;
  bool receiver_dont_touch = false;
  bool latch_link = false;  // gets no cell: out of a lockup latch, or into one from a falling to a rising flop
  bool port_link = false;   // from a scan-in port or into a scan-out port
};

struct HoldOptions {
  double hold_margin = 0;
  double setup_margin = kDefaultSetupMargin;
  double early_derate = kEarlyDerate;  // on minimum delays at both corners
  double late_derate = kLateDerate;    // on maximum delays at both corners
  int max_cells = kMaxHoldCells;
  bool leave_port_links = false;  // port links are left to a step after routing

  // Delay of cell `cell` driving the input of cell `next`, or the receiving pin of link `link` when next is -1.
  // Without it every cell has its DelayCell figures at every load.
  std::function<StageDelay(int cell, int next, int link)> stage;
};

struct HoldFix {
  int link = 0;
  std::vector<std::string> cells;  // from the receiver's side
};

struct HoldLeft {
  int link = 0;
  std::string reason;
};

struct HoldPlan {
  std::vector<HoldFix> fixes;
  std::vector<HoldLeft> left;
};

// A string closes a link when, at each corner, its derated minimum delay covers the hold margin less that corner's
// hold slack and its derated maximum delay leaves that corner's setup slack at or above the setup margin. The
// closing string of least area, then fewest cells, is chosen.
HoldPlan plan_hold_cells(const std::vector<LinkSlack>& links, const std::vector<DelayCell>& cells, const HoldOptions& options);

// As above, with the default setup margin, derates and string length
HoldPlan plan_hold_cells(const std::vector<LinkSlack>& links, const std::vector<DelayCell>& cells,
                         double hold_margin);

}  // namespace clutha
