// Setup file
#pragma once

#include <string>
#include <vector>

#include "design.h"
#include "expr.h"
#include "plan.h"

namespace clutha {

struct Setup {
  struct Line {
    int line = 0;
    std::string pattern;
  };
  struct ShiftValue {
    Line where;
    Logic value = L0;
    std::vector<int> instances;
  };

  std::string path;
  int chains = 0;
  int chains_line = 0;
  Line scan_in, scan_out, test_clock, scan_enable;
  std::string scan_enable_pin;
  std::vector<Line> registers;
  std::vector<ShiftValue> shift_values;
  double hold_margin = 0;
  double setup_margin = kDefaultSetupMargin;  // shift setup slack that hold cells must leave, in ns
  int critical_launchers = 32;  // per corner
  bool port_links_after_route = false;  // leave links from and to scan ports to a step after routing

  // Resolved against a design
  std::vector<int> scan_in_ports, scan_out_ports;  // natural order
  int test_clock_port = -1;
  std::vector<bool> register_member;  // per instance
  int scan_enable_inst = -1;
  int scan_enable_pin_index = -1;
  int scan_enable_net = -1;
};

Setup read_setup(const std::string& path);

// Matches every pattern; a pattern that matches nothing is an input error
void resolve_setup(Setup& setup, const Design& design);

}  // namespace clutha
