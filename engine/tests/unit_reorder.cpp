// Reorder planner and predicted hold slack
#include <chrono>

#include "plan_support.h"

using clutha::Edge;

static const clutha::Rect core{0, 0, 1200000, 1200000};

static clutha::ElementTiming timing(int node, double clk_to_q_min, double clk_to_q_max, double setup, double hold) {
  clutha::ElementTiming value;
  value.clock_node = node;
  value.clk_to_q_min = clk_to_q_min;
  value.clk_to_q_max = clk_to_q_max;
  value.setup = setup;
  value.hold = hold;
  return value;
}

static void add_node(clutha::ClockTree& tree, int parent, double early, double late) {
  tree.parent.push_back(parent);
  tree.early.push_back(early);
  tree.late.push_back(late);
}

// Objective that the reorder minimises, from its own figures
static double objective(int64_t wirelength, int hold_cells, double cost) { return wirelength + cost * hold_cells; }

// Count links between two flops of a segment whose predicted hold slack is below the margin
static int interior_hold_cells(const clutha::ReorderInput& input, const clutha::StitchPlan& plan,
                               const clutha::DistanceMap& distance) {
  int count = 0;
  for (const clutha::Chain& chain : plan.chains)
    for (const clutha::Segment& segment : chain.segments)
      for (size_t i = 1; i < segment.elements.size(); ++i)
        if (clutha::predicted_hold_slack(input, segment.elements[i - 1], segment.elements[i], distance) <
            input.hold_margin)
          ++count;
  return count;
}

// Check that a reorder kept chains, segments, ends and partitions
static void check_reorder(const clutha::ReorderInput& input, const clutha::ReorderResult& result,
                          const clutha::DistanceMap& distance) {
  const clutha::PlanInput& base = *input.base;
  const clutha::StitchPlan& before = input.current;
  const clutha::StitchPlan& after = result.plan;
  CHECK_EQ(after.chains.size(), before.chains.size());
  if (after.chains.size() != before.chains.size()) return;

  std::vector<int> seen(base.elements.size(), 0);
  int changed_shape = 0, moved_ends = 0, wrong_partition = 0, locked_moves = 0;
  for (size_t c = 0; c < before.chains.size(); ++c) {
    const clutha::Chain& old_chain = before.chains[c];
    const clutha::Chain& new_chain = after.chains[c];
    if (old_chain.port_pair != new_chain.port_pair || old_chain.segments.size() != new_chain.segments.size()) {
      ++changed_shape;
      continue;
    }
    for (size_t s = 0; s < old_chain.segments.size(); ++s) {
      const clutha::Segment& old_segment = old_chain.segments[s];
      const clutha::Segment& new_segment = new_chain.segments[s];
      if (old_segment.domain != new_segment.domain || old_segment.edge != new_segment.edge ||
          old_segment.elements.size() != new_segment.elements.size() || new_segment.elements.empty()) {
        ++changed_shape;
        continue;
      }
      if (old_segment.elements.front() != new_segment.elements.front() ||
          old_segment.elements.back() != new_segment.elements.back())
        ++moved_ends;
      for (int index : new_segment.elements) {
        if (index < 0 || index >= static_cast<int>(base.elements.size())) {
          ++wrong_partition;
          continue;
        }
        ++seen[index];
        const clutha::Element& element = base.elements[index];
        if (element.domain != new_segment.domain || element.edge != new_segment.edge) ++wrong_partition;
      }
      int partition = new_segment.domain * 2 + static_cast<int>(new_segment.edge);
      if (partition < static_cast<int>(input.partition_locked.size()) && input.partition_locked[partition]) {
        std::vector<int> old_set = old_segment.elements, new_set = new_segment.elements;
        std::sort(old_set.begin(), old_set.end());
        std::sort(new_set.begin(), new_set.end());
        if (old_set != new_set) ++locked_moves;
      }
    }
  }
  int missing = 0;
  for (int count : seen)
    if (count != 1) ++missing;
  CHECK_EQ(changed_shape, 0);
  CHECK_EQ(moved_ends, 0);
  CHECK_EQ(wrong_partition, 0);
  CHECK_EQ(locked_moves, 0);
  CHECK_EQ(missing, 0);

  CHECK_MSG(result.hold_cells_after <= result.hold_cells_before,
            result.hold_cells_after << " hold cells after, " << result.hold_cells_before << " before");
  CHECK_MSG(objective(result.wirelength_after, result.hold_cells_after, input.hold_cell_cost) <=
                objective(result.wirelength_before, result.hold_cells_before, input.hold_cell_cost),
            "cost rose");

  // reported wire runs from port to port
  CHECK_EQ(result.wirelength_before, support::wirelength(base, before, distance));
  CHECK_EQ(result.wirelength_after, support::wirelength(base, after, distance));

  // every prediction between two flops of a segment is the predicted hold slack of that pair
  int checked = 0, wrong = 0;
  for (const clutha::LinkPrediction& link : result.links) {
    if (link.chain < 0 || link.chain >= static_cast<int>(after.chains.size())) {
      ++wrong;
      continue;
    }
    const clutha::Chain& chain = after.chains[link.chain];
    if (link.segment < 0 || link.segment >= static_cast<int>(chain.segments.size())) {
      ++wrong;
      continue;
    }
    const std::vector<int>& elements = chain.segments[link.segment].elements;
    if (link.position < 0 || link.position >= static_cast<int>(elements.size())) {
      ++wrong;
      continue;
    }
    if (link.position == 0) continue;
    double expected = clutha::predicted_hold_slack(input, elements[link.position - 1], elements[link.position], distance);
    if (std::fabs(expected - link.hold_slack) > 1e-9) ++wrong;
    ++checked;
  }
  int interior = 0;
  for (const clutha::Chain& chain : after.chains)
    for (const clutha::Segment& segment : chain.segments) interior += static_cast<int>(segment.elements.size()) - 1;
  CHECK_EQ(wrong, 0);
  CHECK_EQ(checked, interior);

  // Links into and out of a segment's fixed ends never change, so whatever the planner counts
  // for them must be the same before and after.
  int fixed_before = result.hold_cells_before - interior_hold_cells(input, before, distance);
  int fixed_after = result.hold_cells_after - interior_hold_cells(input, after, distance);
  CHECK_EQ(fixed_after, fixed_before);
  CHECK(fixed_before >= 0);
  std::cout << "   wirelength " << result.wirelength_before << " -> " << result.wirelength_after << " DBU, hold cells "
            << result.hold_cells_before << " -> " << result.hold_cells_after << std::endl;
}

// Hand-made tree: root R, branches A and B, leaves L1 and L2 under A, L3 under B
static void check_hand_tree() {
  check::section("predicted hold slack on a hand-made tree");
  clutha::PlanInput base;
  base.domains = {"clk"};
  base.chains = 1;
  base.core = {0, 0, 100000, 100000};
  base.grid_pitch = 1000;
  const clutha::Point positions[] = {{0, 0}, {10000, 0}, {0, 20000}, {3000, 4000}};
  for (int i = 0; i < 4; ++i) {
    clutha::Element element;
    element.name = "f" + std::to_string(i) + "_reg";
    element.position = positions[i];
    base.elements.push_back(element);
  }

  clutha::ReorderInput input;
  input.base = &base;
  add_node(input.fast, -1, 0.10, 0.12);  // R
  add_node(input.fast, 0, 0.30, 0.36);   // A
  add_node(input.fast, 0, 0.25, 0.30);   // B
  add_node(input.fast, 1, 0.50, 0.58);   // L1
  add_node(input.fast, 1, 0.55, 0.64);   // L2
  add_node(input.fast, 2, 0.45, 0.52);   // L3
  // the slow tree differs everywhere, so a slack taken from it shows up
  add_node(input.slow, -1, 0.15, 0.18);
  add_node(input.slow, 0, 0.45, 0.54);
  add_node(input.slow, 0, 0.38, 0.45);
  add_node(input.slow, 1, 0.75, 0.87);
  add_node(input.slow, 1, 0.83, 0.96);
  add_node(input.slow, 2, 0.68, 0.78);
  input.fast_timing = {timing(3, 0.20, 0.25, 0.08, 0.02), timing(4, 0.21, 0.26, 0.08, 0.03),
                       timing(5, 0.19, 0.24, 0.08, 0.04), timing(3, 0.22, 0.27, 0.08, 0.05)};
  input.slow_timing = {timing(3, 0.35, 0.45, 0.15, 0.06), timing(4, 0.36, 0.46, 0.15, 0.07),
                       timing(5, 0.34, 0.44, 0.15, 0.08), timing(3, 0.37, 0.47, 0.15, 0.09)};
  input.wire_delay_per_dbu_fast = 1e-6;
  input.wire_delay_per_dbu_slow = 2e-6;
  input.period = 20;
  input.hold_margin = 0.05;
  clutha::DistanceMap distance(base.core, {}, base.grid_pitch);

  // f0 -> f1 share R and A: 0.50 + 0.20 + 0.01 - (0.64 + 0.03) + (0.36 - 0.30) = 0.10
  CHECK_NEAR(clutha::predicted_hold_slack(input, 0, 1, distance), 0.10, 1e-9);
  // f0 -> f2 share only R: 0.50 + 0.20 + 0.02 - (0.52 + 0.04) + (0.12 - 0.10) = 0.18
  CHECK_NEAR(clutha::predicted_hold_slack(input, 0, 2, distance), 0.18, 1e-9);
  // f0 -> f3 on one leaf: the tree cancels, 0.20 + 0.007 - 0.05 = 0.157
  CHECK_NEAR(clutha::predicted_hold_slack(input, 0, 3, distance), 0.157, 1e-9);
  // f1 -> f0: 0.55 + 0.21 + 0.01 - (0.58 + 0.02) + 0.06 = 0.23
  CHECK_NEAR(clutha::predicted_hold_slack(input, 1, 0, distance), 0.23, 1e-9);
  // f2 -> f1 across the root, 30 um apart: 0.45 + 0.19 + 0.03 - (0.64 + 0.03) + 0.02 = 0.02
  CHECK_NEAR(clutha::predicted_hold_slack(input, 2, 1, distance), 0.02, 1e-9);
}

// The view's clock-to-output carries the load of each flop's present link, so an unchanged link adds no wire and a
// shorter one takes the difference off
static void check_present_load() {
  check::section("clock-to-output at the present link's load");
  clutha::PlanInput base;
  base.domains = {"clk"};
  base.chains = 1;
  base.core = {0, 0, 400000, 100000};
  base.grid_pitch = 1000;
  base.ports = support::edge_ports(1, base.core);
  const clutha::Point positions[] = {{10000, 50000}, {160000, 50000}, {60000, 50000}};
  clutha::ReorderInput input;
  input.base = &base;
  add_node(input.fast, -1, 0.10, 0.11);
  add_node(input.slow, -1, 0.15, 0.17);
  for (const clutha::Point& at : positions) {
    clutha::Element element;
    element.name = "f" + std::to_string(base.elements.size()) + "_reg";
    element.position = at;
    base.elements.push_back(element);
    input.fast_timing.push_back(timing(0, 0.20, 0.24, 0.05, 0.02));
    input.slow_timing.push_back(timing(0, 0.35, 0.45, 0.09, 0.04));
  }
  clutha::Segment segment;
  segment.elements = {0, 1, 2};
  clutha::Chain chain;
  chain.segments.push_back(segment);
  input.current.chains.push_back(chain);
  input.partition_locked = {false, false};
  input.wire_delay_per_dbu_fast = 0.35e-6;  // 0.35 ps/um
  input.wire_delay_per_dbu_slow = 0.93e-6;
  input.period = 20;
  input.hold_margin = 0.05;
  input.hold_cell_cost = 1000;
  clutha::DistanceMap distance(base.core, {}, base.grid_pitch);

  // f0 -> f1 is the present 150 um link: 0.10 + 0.20 - (0.11 + 0.02) + 0.01 = 0.18, not 52.5 ps more
  double unchanged = clutha::predicted_hold_slack(input, 0, 1, distance);
  std::cout << "   unchanged 150 um link predicted at " << unchanged << " ns" << std::endl;
  CHECK_NEAR(unchanged, 0.18, 1e-9);
  // f0 -> f2 is 50 um, 100 um shorter than f0's present link: 0.18 - 0.035 = 0.145
  CHECK_NEAR(clutha::predicted_hold_slack(input, 0, 2, distance), 0.145, 1e-9);
  // f2 ends the segment and has no present link in the plan, so its candidate wire counts in full
  CHECK_NEAR(clutha::predicted_hold_slack(input, 2, 0, distance), 0.18 + 50 * 0.35e-3, 1e-9);

  clutha::ReorderResult result = clutha::plan_reorder(input, distance);
  CHECK_EQ(result.links.size(), 2u);
  if (!result.links.empty()) {
    CHECK_NEAR(result.links[0].hold_slack, 0.18, 1e-9);
    // 20 + 0.15 - (0.17 + 0.45) - 0.09 + 0.02 = 19.46
    CHECK_NEAR(result.links[0].setup_slack, 19.46, 1e-9);
  }
}

// Eight flops on one spot, each on its own leaf; a link holds only when the receiver's leaf is
// no later than the launcher's. The given order has five hold cells, the reverse order none.
static void check_hold_order() {
  check::section("reorder closes hold by order");
  clutha::PlanInput base;
  base.domains = {"clk"};
  base.chains = 1;
  base.core = {0, 0, 100000, 100000};
  base.grid_pitch = 1000;
  base.ports = support::edge_ports(1, base.core);
  clutha::ReorderInput input;
  input.base = &base;
  add_node(input.fast, -1, 0.10, 0.11);
  add_node(input.slow, -1, 0.15, 0.17);
  for (int i = 0; i < 8; ++i) {
    clutha::Element element;
    element.name = "f" + std::to_string(i) + "_reg";
    element.position = {50000, 50000};
    base.elements.push_back(element);
    add_node(input.fast, 0, 0.30 + 0.05 * i, 0.32 + 0.05 * i);
    add_node(input.slow, 0, 0.45 + 0.07 * i, 0.48 + 0.07 * i);
    input.fast_timing.push_back(timing(1 + i, 0.10, 0.12, 0.05, 0.02));
    input.slow_timing.push_back(timing(1 + i, 0.18, 0.22, 0.09, 0.04));
  }
  clutha::Segment segment;
  segment.elements = {7, 1, 2, 3, 4, 5, 6, 0};
  clutha::Chain chain;
  chain.segments.push_back(segment);
  input.current.chains.push_back(chain);
  input.partition_locked = {false, false};
  input.wire_delay_per_dbu_fast = 1e-6;
  input.wire_delay_per_dbu_slow = 2e-6;
  input.period = 20;
  input.hold_margin = 0.05;
  input.hold_cell_cost = 100000;
  clutha::DistanceMap distance(base.core, {}, base.grid_pitch);

  // slack(i -> j) = 0.07 + 0.05 (i - j)
  CHECK_NEAR(clutha::predicted_hold_slack(input, 1, 2, distance), 0.02, 1e-9);
  CHECK_NEAR(clutha::predicted_hold_slack(input, 2, 1, distance), 0.12, 1e-9);

  clutha::ReorderResult result = clutha::plan_reorder(input, distance);
  check_reorder(input, result, distance);
  CHECK_EQ(result.hold_cells_before - result.hold_cells_after, 5);
  CHECK_EQ(result.wirelength_before, result.wirelength_after);
  if (!result.plan.chains.empty() && !result.plan.chains[0].segments.empty()) {
    std::vector<int> expected = {7, 6, 5, 4, 3, 2, 1, 0};
    CHECK_MSG(result.plan.chains[0].segments[0].elements == expected, "order is not leaf-descending");
  }
}

// Four chains over two domains, every segment scrambled
struct Scrambled {
  clutha::PlanInput base;
  clutha::ReorderInput input;
};

static void build_scrambled(Scrambled& setup, bool skewed, unsigned seed) {
  std::vector<support::GroupSpec> groups = {
      {0, Edge::Fall, 20, {300000, 300000}, 80000},  {0, Edge::Rise, 100, {300000, 600000}, 150000},
      {1, Edge::Rise, 100, {900000, 600000}, 150000}, {1, Edge::Fall, 20, {900000, 300000}, 80000},
  };
  setup.base = support::clustered_input(groups, 2, 4, core, {}, seed);
  clutha::PlanInput& base = setup.base;
  clutha::ReorderInput& input = setup.input;
  input.base = &base;

  // group members in input order
  std::map<std::pair<int, int>, std::vector<int>> members;
  for (size_t i = 0; i < base.elements.size(); ++i)
    members[{base.elements[i].domain, static_cast<int>(base.elements[i].edge)}].push_back(static_cast<int>(i));
  std::mt19937 random(seed);
  for (auto& entry : members) std::shuffle(entry.second.begin(), entry.second.end(), random);

  // hand-made plan: each domain's falling group then 40 rising flops, and a chain of 60 rising flops
  auto take = [&](int domain, Edge edge, int count) {
    std::vector<int>& pool = members[{domain, static_cast<int>(edge)}];
    clutha::Segment segment;
    segment.domain = domain;
    segment.edge = edge;
    segment.elements.assign(pool.end() - count, pool.end());
    pool.resize(pool.size() - count);
    return segment;
  };
  for (int domain = 0; domain < 2; ++domain) {
    clutha::Chain mixed;
    mixed.port_pair = domain * 2;
    mixed.segments.push_back(take(domain, Edge::Fall, 20));
    mixed.segments.push_back(take(domain, Edge::Rise, 40));
    clutha::Chain pure;
    pure.port_pair = domain * 2 + 1;
    pure.segments.push_back(take(domain, Edge::Rise, 60));
    input.current.chains.push_back(mixed);
    input.current.chains.push_back(pure);
  }

  // tree: root, one node per domain, eight leaves per domain by x position
  add_node(input.fast, -1, 0.05, 0.055);
  add_node(input.slow, -1, 0.08, 0.09);
  for (int domain = 0; domain < 2; ++domain) {
    add_node(input.fast, 0, 0.20, 0.22);
    add_node(input.slow, 0, 0.30, 0.34);
  }
  std::uniform_real_distribution<double> spread(0.0, skewed ? 0.2 : 0.0);
  for (int domain = 0; domain < 2; ++domain)
    for (int leaf = 0; leaf < 8; ++leaf) {
      double early = 0.40 + spread(random);
      add_node(input.fast, 1 + domain, early, early + 0.03);
      add_node(input.slow, 1 + domain, 1.5 * early, 1.5 * early + 0.05);
    }
  // clock-to-output as the timing view gives it, at the load of the element's link in the hand-made plan
  input.wire_delay_per_dbu_fast = 1e-7;
  input.wire_delay_per_dbu_slow = 2e-7;
  clutha::DistanceMap distance(base.core, base.obstacles, base.grid_pitch);
  std::vector<int64_t> present(base.elements.size(), 0);
  for (const clutha::Chain& chain : input.current.chains)
    for (const clutha::Segment& segment : chain.segments)
      for (size_t k = 0; k + 1 < segment.elements.size(); ++k)
        present[segment.elements[k]] = distance.distance(base.elements[segment.elements[k]].position,
                                                         base.elements[segment.elements[k + 1]].position);
  for (size_t e = 0; e < base.elements.size(); ++e) {
    const clutha::Element& element = base.elements[e];
    int leaf = static_cast<int>(std::min<int64_t>(7, element.position.x * 8 / core.x1));
    int node = 3 + element.domain * 8 + leaf;
    double fast_wire = present[e] * input.wire_delay_per_dbu_fast, slow_wire = present[e] * input.wire_delay_per_dbu_slow;
    input.fast_timing.push_back(timing(node, 0.10 + fast_wire, 0.13 + fast_wire, 0.06, 0.03));
    input.slow_timing.push_back(timing(node, 0.17 + slow_wire, 0.22 + slow_wire, 0.11, 0.05));
  }
  input.partition_locked = {false, false, false, false};
  input.period = 20;
  input.hold_margin = 0.05;
  input.hold_cell_cost = 50000;
}

static clutha::ReorderResult timed_reorder(const clutha::ReorderInput& input, const clutha::DistanceMap& distance) {
  auto start = std::chrono::steady_clock::now();
  clutha::ReorderResult result = clutha::plan_reorder(input, distance);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::cout << "   plan_reorder on " << input.base->elements.size() << " elements took " << seconds << " s" << std::endl;
  return result;
}

static void check_scrambled() {
  // no skew: every link holds, so only wirelength moves
  check::section("reorder shortens a scrambled stitch");
  {
    Scrambled setup;
    build_scrambled(setup, false, 21);
    clutha::DistanceMap distance(setup.base.core, setup.base.obstacles, setup.base.grid_pitch);
    clutha::ReorderResult result = timed_reorder(setup.input, distance);
    check_reorder(setup.input, result, distance);
    CHECK_EQ(result.hold_cells_before, 0);
    CHECK_EQ(result.hold_cells_after, 0);
    CHECK(result.wirelength_after < result.wirelength_before);
    int64_t before = support::wirelength(setup.base, setup.input.current, distance);
    int64_t after = support::wirelength(setup.base, result.plan, distance);
    std::cout << "   port-to-port wirelength " << before / 1000 << " -> " << after / 1000 << " um" << std::endl;
    CHECK_MSG(2 * after < before, "before " << before << " after " << after);
  }

  check::section("reorder with clock skew");
  Scrambled setup;
  build_scrambled(setup, true, 22);
  clutha::DistanceMap distance(setup.base.core, setup.base.obstacles, setup.base.grid_pitch);
  clutha::ReorderResult result = timed_reorder(setup.input, distance);
  check_reorder(setup.input, result, distance);
  CHECK(result.hold_cells_before > 0);

  check::section("deterministic");
  clutha::ReorderResult again = clutha::plan_reorder(setup.input, distance);
  CHECK_MSG(support::same_plan(result.plan, again.plan), "two runs on one input differ");

  // locked partitions keep their members in their own segment
  check::section("locked partitions");
  Scrambled locked;
  build_scrambled(locked, true, 22);
  locked.input.partition_locked = {true, false, false, false};
  clutha::ReorderResult kept = clutha::plan_reorder(locked.input, distance);
  check_reorder(locked.input, kept, distance);
}

int main() {
  return check::run("unit_reorder", [] {
    check_hand_tree();
    check_present_load();
    check_hold_order();
    check_scrambled();
  });
}
