// Clock uncertainty in the reorder's predictions
#include "plan_support.h"

// Three flops on one clock leaf, so each link's hold slack is clock-to-output less hold
static clutha::ReorderInput one_leaf(const clutha::PlanInput& base, double setup_uncertainty, double hold_uncertainty) {
  clutha::ReorderInput input;
  input.base = &base;
  for (clutha::ClockTree* tree : {&input.fast, &input.slow}) {
    tree->parent = {-1, 0};
    tree->early = {0.10, 0.40};
    tree->late = {0.12, 0.46};
  }
  for (int i = 0; i < 3; ++i) {
    clutha::ElementTiming fast, slow;
    fast.clock_node = slow.clock_node = 1;
    fast.clk_to_q_min = 0.15;
    fast.clk_to_q_max = 0.18;
    fast.setup = 0.06;
    fast.hold = 0.02;
    slow.clk_to_q_min = 0.30;
    slow.clk_to_q_max = 0.36;
    slow.setup = 0.12;
    slow.hold = 0.04;
    input.fast_timing.push_back(fast);
    input.slow_timing.push_back(slow);
  }
  clutha::Segment segment;
  segment.elements = {0, 1, 2};
  clutha::Chain chain;
  chain.segments.push_back(segment);
  input.current.chains.push_back(chain);
  input.partition_locked = {false, false};
  input.period = 20;
  input.setup_uncertainty = setup_uncertainty;
  input.hold_uncertainty = hold_uncertainty;
  input.hold_margin = 0.10;
  input.hold_cell_cost = 1000;
  return input;
}

int main() {
  return check::run("unit_uncertainty", [] {
    clutha::PlanInput base;
    base.domains = {"clk"};
    base.chains = 1;
    base.core = {0, 0, 100000, 100000};
    base.grid_pitch = 1000;
    base.ports = support::edge_ports(1, base.core);
    for (int i = 0; i < 3; ++i) {
      clutha::Element element;
      element.name = "f" + std::to_string(i) + "_reg";
      element.position = {50000, 50000};
      base.elements.push_back(element);
    }
    clutha::DistanceMap distance(base.core, {}, base.grid_pitch);

    check::section("hold prediction without uncertainty");
    clutha::ReorderInput plain = one_leaf(base, 0.0, 0.0);
    // 0.40 + 0.15 - (0.46 + 0.02) + (0.46 - 0.40) = 0.13
    CHECK_NEAR(clutha::predicted_hold_slack(plain, 0, 1, distance), 0.13, 1e-9);
    clutha::ReorderResult clear = clutha::plan_reorder(plain, distance);
    CHECK_EQ(clear.hold_cells_before, 0);
    CHECK_EQ(clear.hold_cells_after, 0);

    check::section("hold prediction with 0.05 ns hold and 0.15 ns setup uncertainty");
    clutha::ReorderInput uncertain = one_leaf(base, 0.15, 0.05);
    CHECK_NEAR(clutha::predicted_hold_slack(uncertain, 0, 1, distance), 0.08, 1e-9);
    clutha::ReorderResult short_of = clutha::plan_reorder(uncertain, distance);
    CHECK_EQ(short_of.hold_cells_before, 2);
    CHECK_EQ(short_of.hold_cells_after, 2);

    check::section("link predictions move by the uncertainty");
    CHECK_EQ(short_of.links.size(), clear.links.size());
    CHECK_EQ(clear.links.size(), 2u);
    for (size_t i = 0; i < clear.links.size() && i < short_of.links.size(); ++i) {
      CHECK_NEAR(clear.links[i].hold_slack - short_of.links[i].hold_slack, 0.05, 1e-9);
      CHECK_NEAR(clear.links[i].setup_slack - short_of.links[i].setup_slack, 0.15, 1e-9);
      // 20 + 0.40 - 0.12 - (0.46 + 0.36) + 0.06 = 19.52
      CHECK_NEAR(clear.links[i].setup_slack, 19.52, 1e-9);
    }
  });
}
