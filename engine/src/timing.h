// Timing view
#pragma once

#include <array>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

#include "liberty.h"

namespace clutha {

struct TimingView {
  struct Corner {
    std::string name;
    bool fast = false;
    int line = 0;
    std::vector<std::string> liberty_files;
    std::vector<int> liberty_lines;
    std::shared_ptr<Liberty> liberty;
    bool has_wire = false;
    double res_per_um = 0, cap_per_um = 0;
    bool has_uncertainty = false;
    double setup_uncertainty = 0, hold_uncertainty = 0;  // the test clock's, as in the SDC
  };
  struct Node {
    std::string pin;  // inst/pin or a port
    int parent = -1;
    int line = 0;
  };
  struct ElementTiming {
    double clk_to_q_min = 0, clk_to_q_max = 0, setup = 0, hold = 0;
    int line = 0;
  };
  struct Link {
    int corner = 0;
    std::string from_inst, from_pin, to_inst, to_pin;  // from_inst or to_inst is PIN for a port end
    double hold_slack = 0, setup_slack = 0;
    int line = 0;
  };

  std::string path;
  std::vector<Corner> corners;
  int fast = -1, slow = -1;
  std::string clock_name, clock_port;
  double period = 0;
  int clock_line = 0;
  std::vector<Node> nodes;
  std::unordered_map<std::string, int> node_index;
  std::vector<std::vector<std::array<double, 4>>> arrivals;  // [corner][node]: early_rise late_rise early_fall late_fall
  std::vector<std::vector<char>> has_arrival;
  std::vector<std::unordered_map<std::string, ElementTiming>> elements;  // per corner
  std::vector<Link> links;
  int last_line = 0;

  int node(const std::string& pin) const {
    auto found = node_index.find(pin);
    return found == node_index.end() ? -1 : found->second;
  }
};

// Reads and checks a timing view; loads each corner's Liberty files when asked
TimingView read_timing(const std::string& path, bool load_liberty);

}  // namespace clutha
