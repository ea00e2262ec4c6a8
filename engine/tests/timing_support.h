// Timing views for command tests
#pragma once

#include <iomanip>

#include "cli.h"

namespace timing {

using cli::View;

struct TreeNode {
  std::string pin;
  std::string parent;
  int depth = 0;
  std::string inst;  // sinks only
};

// Walk the test clock's tree through buffers, inverters, muxes and clock gates to every clock pin
inline std::vector<TreeNode> clock_tree(const View& view, const std::string& port) {
  std::vector<TreeNode> nodes = {{port, "-", 0, ""}};
  std::vector<std::pair<std::string, size_t>> frontier;
  if (view.ports.count(port)) frontier.push_back({view.ports.at(port).net, 0});
  std::set<std::string> seen;
  while (!frontier.empty()) {
    auto [net, parent] = frontier.back();
    frontier.pop_back();
    if (!seen.insert(net).second) continue;
    for (const auto& [inst, pin] : view.pins_on(net)) {
      std::string master = view.master_of(inst);
      if (view.direction(master, pin) != "input") continue;
      std::string name = inst + "/" + pin;
      int depth = nodes[parent].depth + 1;
      bool passes = master == "sg13g2_buf_1" || master == "sg13g2_inv_1" || (master == "sg13g2_mux2_2" && pin != "S") ||
                    ((master == "sg13g2_slgcp_1" || master == "sg13g2_lgcp_1") && pin == "CLK");
      if (passes) {
        nodes.push_back({name, nodes[parent].pin, depth, ""});
        for (const auto& [out, dir] : view.mterms.at(master))
          if (dir == "output" && !view.net_of(inst, out).empty()) frontier.push_back({view.net_of(inst, out), nodes.size() - 1});
      } else if (pin == "CLK" || pin == "GATE" || pin == "GATE_N") {
        nodes.push_back({name, nodes[parent].pin, depth, inst});
      }
    }
  }
  return nodes;
}

inline std::string number(double value) {
  std::ostringstream text;
  text << std::fixed << std::setprecision(4) << value;
  return text.str();
}

// Timing view for both corners. Each sink's clock comes later by skew[inst] ns, so the
// order that the test picks decides which links miss hold.
inline std::string timing_view(const View& view, const std::vector<cli::DefChain>& segments,
                               const std::map<std::string, double>& skew, const std::string& home,
                               double setup_uncertainty = 0, double hold_uncertainty = 0) {
  std::vector<std::string> lines = {"clutha-timing 1", "corner fast fast", "corner slow slow",
                                    "liberty fast " + home + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
                                    "liberty slow " + home + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                                    "clock test_clk tclk 20.0"};
  std::vector<TreeNode> nodes = clock_tree(view, "tclk");
  for (const TreeNode& node : nodes) lines.push_back("tnode " + node.pin + " " + node.parent);
  for (const TreeNode& node : nodes) {
    double extra = skew.count(node.inst) ? skew.at(node.inst) : 0.0;
    double fast_late = 0.06 * node.depth + extra, fast_early = fast_late - 0.004 * node.depth;
    double slow_late = 0.10 * node.depth + 1.6 * extra, slow_early = slow_late - 0.007 * node.depth;
    lines.push_back("arrival fast " + node.pin + " " + number(fast_early) + " " + number(fast_late) + " " +
                    number(fast_early) + " " + number(fast_late));
    lines.push_back("arrival slow " + node.pin + " " + number(slow_early) + " " + number(slow_late) + " " +
                    number(slow_early) + " " + number(slow_late));
  }

  // scan elements and lockup latches only
  std::set<std::string> elements;
  for (const cli::DefChain& segment : segments) {
    if (segment.segment > 0) elements.insert(segment.start_inst);
    for (const cli::ScanElement& element : segment.ordered) elements.insert(element.inst);
  }
  for (const std::string& inst : elements) {
    lines.push_back("element fast " + inst + " 0.1200 0.1600 0.0800 0.0200");
    lines.push_back("element slow " + inst + " 0.2500 0.3500 0.1500 0.0300");
  }
  lines.push_back("wire fast 0.1200 0.1700");
  lines.push_back("wire slow 0.1500 0.1900");
  for (const char* corner : {"fast", "slow"})
    lines.push_back(std::string("uncertainty ") + corner + " " + number(setup_uncertainty) + " " + number(hold_uncertainty));
  return cli::join_lines(lines);
}

// Chain links in shift order as from_inst from_pin to_inst to_pin, a port end written as PIN and its name
inline std::vector<std::vector<std::string>> chain_links(const std::vector<cli::DefChain>& segments) {
  std::vector<std::vector<std::string>> links;
  for (const auto& [index, list] : cli::by_chain(segments)) {
    std::string from_inst = "PIN", from_pin = list.front().start_pin;
    for (const cli::DefChain& segment : list) {
      if (segment.segment > 0) {
        links.push_back({from_inst, from_pin, segment.start_inst, "D"});
        from_inst = segment.start_inst;
        from_pin = "Q";
      }
      for (const cli::ScanElement& element : segment.ordered) {
        links.push_back({from_inst, from_pin, element.inst, "SCD"});
        from_inst = element.inst;
        from_pin = element.out_pin;
      }
    }
    links.push_back({from_inst, from_pin, "PIN", list.back().stop_pin});
  }
  return links;
}

}  // namespace timing
