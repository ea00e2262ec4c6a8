// Small designs and slack views for the criticality tests
#pragma once

#include "timing_support.h"

namespace critical {

// A scan flop by its centre; a falling flop sits behind the clock inverter
struct Flop {
  std::string name;
  int64_t x = 0, y = 0;
  bool fall = false;
};

// A functional buffer whose input hangs on a flop's output net
struct Sink {
  std::string name;
  int64_t x = 0, y = 0;
  std::string driver;
};

struct PortPair {
  int64_t in_x = 0, in_y = 0, out_x = 0, out_y = 0;
};

struct Block {
  std::vector<Flop> flops;
  std::vector<Sink> sinks;
  std::vector<PortPair> ports;
};

// Row centres of the core, which starts at y = 10000 with 3780 DBU rows
inline int64_t row(int index) { return 10000 + 3780 * index + 1890; }

inline std::string q_net(const std::string& flop) { return flop + "_q"; }

// Design view of a block with one test clock and no test-clock mux, so every flop is in the domain of the
// test clock's net; the test-control register is one flop that drives scan enable
inline std::string design_view(const Block& block, const std::string& home) {
  std::vector<std::string> lines = {"clutha-design 1", "design critical", "units 1000",
                                    "liberty " + home + cli::liberty_path, "die 0 0 200000 95600",
                                    "core 10000 10000 190000 85600"};
  for (int r = 0; r < 20; ++r)
    lines.push_back("row 10000 " + std::to_string(10000 + 3780 * r) + " 190000 " + std::to_string(13780 + 3780 * r));

  // masters and their signal pins
  lines.insert(lines.end(), {"master sg13g2_sdfrbpq_1 CORE 16800 3780", "master sg13g2_buf_1 CORE 1920 3780",
                             "master sg13g2_inv_1 CORE 1440 3780", "master sg13g2_tielo CORE 1920 3780",
                             "master sg13g2_tiehi CORE 1920 3780"});
  for (const char* pin : {"D input", "SCD input", "SCE input", "CLK input", "RESET_B input", "Q output"})
    lines.push_back(std::string("mterm sg13g2_sdfrbpq_1 ") + pin + " signal");
  lines.insert(lines.end(), {"mterm sg13g2_buf_1 A input signal", "mterm sg13g2_buf_1 X output signal",
                             "mterm sg13g2_inv_1 A input signal", "mterm sg13g2_inv_1 Y output signal",
                             "mterm sg13g2_tielo L_LO output signal", "mterm sg13g2_tiehi L_HI output signal"});

  // ports
  std::vector<std::string> nets = {"tclk", "tclk_n", "din", "tcr_clk", "tcr_rst_n", "tcr_sdi", "tcr_se", "tie_lo", "tie_hi"};
  for (size_t i = 0; i < block.ports.size(); ++i) {
    std::string index = std::to_string(i);
    const PortPair& pair = block.ports[i];
    lines.push_back("port scan_in[" + index + "] input " + std::to_string(pair.in_x) + " " + std::to_string(pair.in_y) +
                    " scan_in[" + index + "]");
    lines.push_back("port scan_out[" + index + "] output " + std::to_string(pair.out_x) + " " +
                    std::to_string(pair.out_y) + " so_tie_" + index);
    nets.push_back("scan_in[" + index + "]");
    nets.push_back("so_tie_" + index);
  }
  lines.insert(lines.end(), {"port tclk input 0 48000 tclk", "port din input 0 52000 din",
                             "port tcr_clk input 0 72000 tcr_clk", "port tcr_rst_n input 0 76000 tcr_rst_n",
                             "port tcr_sdi input 0 80000 tcr_sdi"});

  // instances
  auto box = [](const std::string& name, const std::string& master, int64_t x, int64_t y, int64_t width) {
    return "inst " + name + " " + master + " " + std::to_string(x - width / 2) + " " + std::to_string(y - 1890) + " " +
           std::to_string(x + width / 2) + " " + std::to_string(y + 1890) + " R0 PLACED -";
  };
  lines.push_back(box("u_tcr.se_q_reg", "sg13g2_sdfrbpq_1", 100000, row(19), 16800));
  lines.push_back(box("u_tie_lo", "sg13g2_tielo", 130000, row(19), 1920));
  lines.push_back(box("u_tie_hi", "sg13g2_tiehi", 134000, row(19), 1920));
  lines.push_back(box("u_clk_inv", "sg13g2_inv_1", 12000, row(10), 1440));
  for (size_t i = 0; i < block.ports.size(); ++i)
    lines.push_back(box("u_so_tie_" + std::to_string(i), "sg13g2_tielo", 186000, block.ports[i].out_y, 1920));
  for (const Flop& flop : block.flops) lines.push_back(box(flop.name, "sg13g2_sdfrbpq_1", flop.x, flop.y, 16800));
  for (const Sink& sink : block.sinks) lines.push_back(box(sink.name, "sg13g2_buf_1", sink.x, sink.y, 1920));

  // connections
  lines.insert(lines.end(), {"conn u_tcr.se_q_reg D tcr_sdi", "conn u_tcr.se_q_reg SCD tie_lo",
                             "conn u_tcr.se_q_reg SCE tie_lo", "conn u_tcr.se_q_reg CLK tcr_clk",
                             "conn u_tcr.se_q_reg RESET_B tcr_rst_n", "conn u_tcr.se_q_reg Q tcr_se",
                             "conn u_tie_lo L_LO tie_lo", "conn u_tie_hi L_HI tie_hi", "conn u_clk_inv A tclk",
                             "conn u_clk_inv Y tclk_n"});
  for (size_t i = 0; i < block.ports.size(); ++i)
    lines.push_back("conn u_so_tie_" + std::to_string(i) + " L_LO so_tie_" + std::to_string(i));
  for (const Flop& flop : block.flops) {
    lines.push_back("conn " + flop.name + " D din");
    lines.push_back("conn " + flop.name + " SCD tie_lo");
    lines.push_back("conn " + flop.name + " SCE tcr_se");
    lines.push_back("conn " + flop.name + " CLK " + (flop.fall ? "tclk_n" : "tclk"));
    lines.push_back("conn " + flop.name + " RESET_B tie_hi");
    lines.push_back("conn " + flop.name + " Q " + q_net(flop.name));
    nets.push_back(q_net(flop.name));
  }
  for (const Sink& sink : block.sinks) {
    lines.push_back("conn " + sink.name + " A " + q_net(sink.driver));
    lines.push_back("conn " + sink.name + " X " + sink.name + "_x");
    nets.push_back(sink.name + "_x");
  }
  for (const std::string& net : nets) lines.push_back("net " + net + " -");
  return cli::join_lines(lines);
}

inline std::string setup_text(int chains, const std::string& extra) {
  return "clutha-setup 1\nchains " + std::to_string(chains) +
         "\nscan_in scan_in*\nscan_out scan_out*\ntest_clock tclk\nregister u_tcr.*\n"
         "shift_value u_tcr.se_q_reg 1\nscan_enable u_tcr.se_q_reg Q\nhold_margin 0.05\n" +
         extra;
}

// Slack view: corners with their worst slack, then one record per corner and instance
struct SlackCorner {
  std::string name;
  std::string worst;
  std::map<std::string, std::string> slack;
};

inline std::string slack_view(const std::vector<SlackCorner>& corners) {
  std::vector<std::string> lines = {"clutha-slack 1"};
  for (const SlackCorner& corner : corners) lines.push_back("corner " + corner.name + " worst " + corner.worst);
  for (const SlackCorner& corner : corners)
    for (const auto& [inst, value] : corner.slack) lines.push_back("slack " + corner.name + " " + inst + " " + value);
  return cli::join_lines(lines);
}

// One chain of one partition from F to E. Without a view the shortest wire runs F B L A E, so the link out of L
// ends at A, 20 um outside the box of L and its sink, while B lies inside that box. E ends the segment and drives
// a sink of its own.
inline Block reorder_block() {
  Block block;
  block.flops = {{"u_core.f_reg", 30000, row(2)}, {"u_core.b_reg", 50000, row(7)}, {"u_core.l_reg", 60000, row(2)},
                 {"u_core.a_reg", 80000, row(2)}, {"u_core.e_reg", 170000, row(2)}};
  block.sinks = {{"u_core.l_sink", 50000, row(10), "u_core.l_reg"}, {"u_core.e_sink", 170000, row(12), "u_core.e_reg"}};
  block.ports = {{0, row(2), 200000, row(2)}};
  return block;
}

// L lowest, E next, the register below both, at one corner
inline SlackCorner reorder_slack() {
  return {"slow", "-0.9000",
          {{"u_core.f_reg", "0.7000"}, {"u_core.b_reg", "1.5000"}, {"u_core.l_reg", "-0.9000"},
           {"u_core.a_reg", "inf"}, {"u_core.e_reg", "-0.2000"}, {"u_tcr.se_q_reg", "-3.0000"}}};
}

// Apply a change list file to a view, with its step checked
inline bool apply_file(cli::View& view, const std::string& path, const std::string& step) {
  cli::ChangeList list;
  std::string error;
  bool ok = cli::parse_changes(cli::read_text(path), list, error);
  CHECK_MSG(ok, path << ": " << error);
  CHECK_EQ(list.step, step);
  if (ok) ok = cli::apply_changes(view, list, error);
  CHECK_MSG(ok, path << ": " << error);
  return ok;
}

// Centre of a flop or sink by name
inline std::map<std::string, std::pair<int64_t, int64_t>> centres(const Block& block) {
  std::map<std::string, std::pair<int64_t, int64_t>> result;
  for (const Flop& flop : block.flops) result[flop.name] = {flop.x, flop.y};
  for (const Sink& sink : block.sinks) result[sink.name] = {sink.x, sink.y};
  return result;
}

// Rectilinear distance in microns from a point to the box of a launcher and its sinks
inline double added_um(const Block& block, const std::string& launcher, int64_t x, int64_t y) {
  auto at = centres(block);
  int64_t x0 = at[launcher].first, x1 = x0, y0 = at[launcher].second, y1 = y0;
  for (const Sink& sink : block.sinks)
    if (sink.driver == launcher) {
      x0 = std::min(x0, sink.x), x1 = std::max(x1, sink.x);
      y0 = std::min(y0, sink.y), y1 = std::max(y1, sink.y);
    }
  int64_t dx = std::max<int64_t>({x0 - x, x - x1, 0}), dy = std::max<int64_t>({y0 - y, y - y1, 0});
  return static_cast<double>(dx + dy) / 1000.0;
}

// Scan elements of each chain in shift order, with the segment partitions
struct ChainOrder {
  std::vector<std::string> elements;
  std::vector<std::string> partitions;
  std::vector<size_t> lengths;
  std::string scan_in, scan_out;
};

inline std::map<int, ChainOrder> chain_orders(const std::vector<cli::DefChain>& segments) {
  std::map<int, ChainOrder> orders;
  for (const auto& [index, list] : cli::by_chain(segments)) {
    ChainOrder& order = orders[index];
    order.scan_in = list.front().start_pin;
    order.scan_out = list.back().stop_pin;
    for (const cli::DefChain& segment : list) {
      order.partitions.push_back(segment.partition);
      order.lengths.push_back(segment.ordered.size());
      for (const cli::ScanElement& element : segment.ordered) order.elements.push_back(element.inst);
    }
  }
  return orders;
}

inline std::vector<cli::DefChain> read_scandef(const std::string& path) {
  std::vector<cli::DefChain> segments;
  std::string error;
  bool parsed = cli::parse_scandef(cli::read_text(path), segments, error);
  CHECK_MSG(parsed, path << ": " << error);
  return segments;
}

// The flop that follows a flop in its chain, empty at the end of a chain
inline std::string successor(const std::map<int, ChainOrder>& orders, const std::string& flop) {
  for (const auto& [index, order] : orders)
    for (size_t k = 0; k < order.elements.size(); ++k)
      if (order.elements[k] == flop) return k + 1 < order.elements.size() ? order.elements[k + 1] : "";
  return "";
}

inline double summary_number(const std::string& json, const std::string& key) {
  std::string raw = cli::summary_value(json, key);
  CHECK_MSG(!raw.empty(), "summary has no " << key);
  try {
    return raw.empty() ? -1.0 : std::stod(raw);
  } catch (...) {
    CHECK_MSG(false, "summary " << key << " is '" << raw << "'");
    return -1.0;
  }
}

// Rows of the report's critical launcher table, by launcher
inline std::map<std::string, std::vector<std::string>> critical_rows(const std::string& report) {
  std::map<std::string, std::vector<std::string>> rows;
  std::vector<std::string> lines = cli::split_lines(cli::report_section(report, "Critical launchers"));
  bool header = false;
  for (const std::string& line : lines) {
    std::vector<std::string> row = cli::fields(line);
    if (row.empty() || line.find_first_not_of("- ") == std::string::npos) continue;
    if (row[0] == "launcher") {
      header = true;
      continue;
    }
    if (header) rows[row[0]] = row;
  }
  return rows;
}

inline std::vector<std::string> critical_header(const std::string& report) {
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Critical launchers"))) {
    std::vector<std::string> row = cli::fields(line);
    if (!row.empty() && row[0] == "launcher") return row;
  }
  return {};
}

inline std::string lower(std::string text) {
  for (char& c : text) c = static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
  return text;
}

}  // namespace critical
