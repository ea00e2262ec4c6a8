// Timing view
#include "timing.h"

#include "util.h"

namespace clutha {

TimingView read_timing(const std::string& path, bool load_liberty) {
  RecordFile file = read_record_file(path, "clutha-timing", 1);
  TimingView view;
  view.path = path;

  struct Raw {
    int line;
    std::vector<std::string> fields;
  };
  std::vector<Raw> later;
  std::vector<std::pair<int, std::string>> parents;
  std::unordered_map<std::string, int> corner_index;

  // Read corners, clock and tree first
  for (const auto& [line, f] : file.records) {
    view.last_line = line;
    const std::string& key = f[0];
    auto count = [&, line = line](size_t expected) {
      if (f.size() != expected)
        fail_at(path, line, "'" + key + "' needs " + std::to_string(expected - 1) + " fields, found " + std::to_string(f.size() - 1));
    };
    if (key == "corner") {
      count(3);
      if (corner_index.count(f[1])) fail_at(path, line, "duplicate corner '" + f[1] + "'");
      TimingView::Corner corner;
      corner.name = f[1];
      corner.line = line;
      if (f[2] == "fast") {
        if (view.fast >= 0) fail_at(path, line, "second fast corner");
        corner.fast = true;
        view.fast = static_cast<int>(view.corners.size());
      } else if (f[2] == "slow") {
        if (view.slow >= 0) fail_at(path, line, "second slow corner");
        view.slow = static_cast<int>(view.corners.size());
      } else {
        fail_at(path, line, "corner role must be fast or slow, found '" + f[2] + "'");
      }
      corner_index[f[1]] = static_cast<int>(view.corners.size());
      view.corners.push_back(corner);
    } else if (key == "clock") {
      count(4);
      if (view.clock_line) fail_at(path, line, "second 'clock' record");
      view.clock_name = f[1];
      view.clock_port = f[2];
      if (!parse_double(f[3], view.period) || view.period <= 0) fail_at(path, line, "bad period '" + f[3] + "'");
      view.clock_line = line;
    } else if (key == "tnode") {
      count(3);
      if (view.node_index.count(f[1])) fail_at(path, line, "duplicate tnode '" + f[1] + "'");
      view.node_index[f[1]] = static_cast<int>(view.nodes.size());
      view.nodes.push_back({f[1], -1, line});
      parents.emplace_back(line, f[2]);
    } else if (key == "liberty") {
      count(3);
      later.push_back({line, f});
    } else if (key == "arrival") {
      count(7);
      later.push_back({line, f});
    } else if (key == "element") {
      count(7);
      later.push_back({line, f});
    } else if (key == "wire") {
      count(4);
      later.push_back({line, f});
    } else if (key == "uncertainty") {
      count(4);
      later.push_back({line, f});
    } else if (key == "link") {
      count(8);
      later.push_back({line, f});
    } else {
      fail_at(path, line, "unknown record '" + key + "'");
    }
  }
  if (view.fast < 0) fail_at(path, view.last_line, "no fast corner");
  if (view.slow < 0) fail_at(path, view.last_line, "no slow corner");
  if (!view.clock_line) fail_at(path, view.last_line, "missing 'clock' record");

  // Link the tree parents
  int roots = 0;
  for (size_t i = 0; i < view.nodes.size(); ++i) {
    const auto& [line, parent] = parents[i];
    if (parent == "-") {
      ++roots;
      continue;
    }
    int index = view.node(parent);
    if (index < 0) fail_at(path, line, "parent '" + parent + "' is not a tnode");
    if (index == static_cast<int>(i)) fail_at(path, line, "tnode is its own parent");
    view.nodes[i].parent = index;
  }
  if (!view.nodes.empty() && roots == 0) fail_at(path, view.nodes[0].line, "clock tree has no root");
  for (size_t i = 0; i < view.nodes.size(); ++i) {
    size_t steps = 0;
    for (int at = static_cast<int>(i); at >= 0; at = view.nodes[at].parent)
      if (++steps > view.nodes.size()) fail_at(path, view.nodes[i].line, "clock tree loops through '" + view.nodes[i].pin + "'");
  }

  view.arrivals.assign(view.corners.size(), std::vector<std::array<double, 4>>(view.nodes.size()));
  view.has_arrival.assign(view.corners.size(), std::vector<char>(view.nodes.size(), 0));
  view.elements.resize(view.corners.size());

  auto corner_of = [&](int line, const std::string& name) {
    auto found = corner_index.find(name);
    if (found == corner_index.end()) fail_at(path, line, "unknown corner '" + name + "'");
    return found->second;
  };
  auto number = [&](int line, const std::string& text) {
    double value = 0;
    if (!parse_double(text, value)) fail_at(path, line, "bad number '" + text + "'");
    return value;
  };

  for (const auto& raw : later) {
    const auto& f = raw.fields;
    int corner = corner_of(raw.line, f[1]);
    if (f[0] == "liberty") {
      view.corners[corner].liberty_files.push_back(f[2]);
      view.corners[corner].liberty_lines.push_back(raw.line);
    } else if (f[0] == "arrival") {
      int node = view.node(f[2]);
      if (node < 0) fail_at(path, raw.line, "arrival at '" + f[2] + "', which is not a tnode");
      if (view.has_arrival[corner][node]) fail_at(path, raw.line, "second arrival for '" + f[2] + "' at corner '" + f[1] + "'");
      for (int k = 0; k < 4; ++k) view.arrivals[corner][node][k] = number(raw.line, f[3 + k]);
      view.has_arrival[corner][node] = 1;
    } else if (f[0] == "element") {
      if (view.elements[corner].count(f[2])) fail_at(path, raw.line, "second element record for '" + f[2] + "' at corner '" + f[1] + "'");
      TimingView::ElementTiming timing;
      timing.clk_to_q_min = number(raw.line, f[3]);
      timing.clk_to_q_max = number(raw.line, f[4]);
      timing.setup = number(raw.line, f[5]);
      timing.hold = number(raw.line, f[6]);
      timing.line = raw.line;
      if (timing.clk_to_q_min > timing.clk_to_q_max) fail_at(path, raw.line, "minimum clock-to-output above the maximum");
      view.elements[corner][f[2]] = timing;
    } else if (f[0] == "wire") {
      auto& c = view.corners[corner];
      if (c.has_wire) fail_at(path, raw.line, "second wire record for corner '" + f[1] + "'");
      c.res_per_um = number(raw.line, f[2]);
      c.cap_per_um = number(raw.line, f[3]);
      if (c.res_per_um < 0 || c.cap_per_um < 0) fail_at(path, raw.line, "negative wire parameter");
      c.has_wire = true;
    } else if (f[0] == "uncertainty") {
      auto& c = view.corners[corner];
      if (c.has_uncertainty) fail_at(path, raw.line, "second uncertainty record for corner '" + f[1] + "'");
      c.setup_uncertainty = number(raw.line, f[2]);
      c.hold_uncertainty = number(raw.line, f[3]);
      c.has_uncertainty = true;
    } else if (f[0] == "link") {
      TimingView::Link link;
      link.corner = corner;
      link.from_inst = f[2];
      link.from_pin = f[3];
      link.to_inst = f[4];
      link.to_pin = f[5];
      link.hold_slack = number(raw.line, f[6]);
      link.setup_slack = number(raw.line, f[7]);
      link.line = raw.line;
      view.links.push_back(link);
    }
  }

  // Require the clock uncertainty, which the predicted slacks must include as OpenSTA's do
  for (const auto& corner : view.corners)
    if (!corner.has_uncertainty) fail_at(path, corner.line, "corner '" + corner.name + "' has no uncertainty record");

  if (load_liberty) {
    for (auto& corner : view.corners) {
      if (corner.liberty_files.empty()) fail_at(path, corner.line, "corner '" + corner.name + "' has no liberty record");
      corner.liberty = std::make_shared<Liberty>();
      for (size_t i = 0; i < corner.liberty_files.size(); ++i) {
        try {
          corner.liberty->read(corner.liberty_files[i]);
        } catch (const InputError& error) {
          if (std::string(error.what()).find(":0: cannot open") != std::string::npos)
            fail_at(path, corner.liberty_lines[i], "cannot open Liberty file '" + corner.liberty_files[i] + "'");
          throw;
        }
      }
    }
  }
  return view;
}

}  // namespace clutha
