// Small clock-domain designs for the classifier and tracer tests
#pragma once

#include "cli.h"

namespace domains {

// LEF width of each master and its signal pins
struct MasterPins {
  int64_t width = 0;
  std::vector<std::pair<std::string, std::string>> pins;
};

inline const std::map<std::string, MasterPins>& masters() {
  static const std::map<std::string, MasterPins> table = {
      {"sg13g2_sdfrbpq_1",
       {16800, {{"CLK", "input"}, {"D", "input"}, {"RESET_B", "input"}, {"SCD", "input"}, {"SCE", "input"}, {"Q", "output"}}}},
      {"sg13g2_sdfbbp_1",
       {16800,
        {{"CLK", "input"}, {"D", "input"}, {"RESET_B", "input"}, {"SET_B", "input"}, {"SCD", "input"}, {"SCE", "input"},
         {"Q", "output"}, {"Q_N", "output"}}}},
      {"sg13g2_dfrbpq_1", {12960, {{"CLK", "input"}, {"D", "input"}, {"RESET_B", "input"}, {"Q", "output"}}}},
      {"sg13g2_mux2_2", {5280, {{"A0", "input"}, {"A1", "input"}, {"S", "input"}, {"X", "output"}}}},
      {"sg13g2_a22oi_1", {2880, {{"A1", "input"}, {"A2", "input"}, {"B1", "input"}, {"B2", "input"}, {"Y", "output"}}}},
      {"sg13g2_inv_1", {1440, {{"A", "input"}, {"Y", "output"}}}},
      {"sg13g2_buf_1", {1920, {{"A", "input"}, {"X", "output"}}}},
      {"sg13g2_slgcp_1", {8160, {{"CLK", "input"}, {"GATE", "input"}, {"SCE", "input"}, {"GCLK", "output"}}}},
      {"sg13g2_tiehi", {1920, {{"L_HI", "output"}}}},
      {"sg13g2_tielo", {1920, {{"L_LO", "output"}}}},
  };
  return table;
}

constexpr int64_t row_height = 3780;

// A placed block with a test clock, a two-flop test-control register, ties and scan ports; each case adds its clocks
// and flops
class Block {
 public:
  explicit Block(const std::string& name, int chains = 2) : name_(name), chains_(chains) {
    port("test_clk", "input", "test_clk");
    port("tcr_clk", "input", "tcr_clk");
    port("tcr_rst_n", "input", "tcr_rst_n");
    for (int c = 0; c < chains; ++c) {
      std::string index = std::to_string(c);
      port("scan_in[" + index + "]", "input", "scan_in[" + index + "]");
      port("scan_out[" + index + "]", "output", "so_tie_" + index);
      inst("u_so_tie_" + index, "sg13g2_tielo", {{"L_LO", "so_tie_" + index}});
    }
    inst("u_tie_hi", "sg13g2_tiehi", {{"L_HI", "one"}});
    inst("u_tie_lo", "sg13g2_tielo", {{"L_LO", "zero"}});
    inst("u_test_ctrl.update_scan_enable_reg", "sg13g2_dfrbpq_1",
         {{"CLK", "tcr_clk"}, {"D", "zero"}, {"RESET_B", "tcr_rst_n"}, {"Q", "scan_enable"}});
    inst("u_test_ctrl.update_test_mode_reg", "sg13g2_dfrbpq_1",
         {{"CLK", "tcr_clk"}, {"D", "zero"}, {"RESET_B", "tcr_rst_n"}, {"Q", "test_mode"}});
  }

  void port(const std::string& name, const std::string& direction, const std::string& net) {
    int64_t y = 20000 + 6000 * static_cast<int64_t>(ports_.size());
    ports_.push_back("port " + name + " " + direction + " " + (direction == "input" ? "0" : "300000") + " " +
                     std::to_string(y) + " " + net);
    add_net(net);
  }

  // Places the instance in the next free slot of a grid
  void inst(const std::string& name, const std::string& master, const std::map<std::string, std::string>& pins,
            const std::string& flags = "-") {
    auto found = masters().find(master);
    CHECK_MSG(found != masters().end(), "no master " << master << " in the test table");
    if (found == masters().end()) return;
    int64_t x = 20000 + (slot_ % 12) * 21000;
    int64_t y = 20000 + (slot_ / 12) * 2 * row_height;
    ++slot_;
    used_.insert(master);
    insts_.push_back("inst " + name + " " + master + " " + std::to_string(x) + " " + std::to_string(y) + " " +
                     std::to_string(x + found->second.width) + " " + std::to_string(y + row_height) + " R0 PLACED " + flags);
    for (const auto& [pin, net] : pins) {
      add_net(net);
      conns_.push_back("conn " + name + " " + pin + " " + net);
    }
  }

  // Scan flop on a clock net, scan pins tied low as before a stitch
  void scan_flop(const std::string& name, const std::string& clock, const std::string& data = "zero") {
    inst(name, "sg13g2_sdfrbpq_1",
         {{"CLK", clock}, {"D", data}, {"RESET_B", "one"}, {"SCD", "zero"}, {"SCE", "zero"}, {"Q", name + "_q"}});
  }

  // The usual test-clock mux: A0 functional, A1 test clock, S test mode
  void clock_mux(const std::string& name, const std::string& functional, const std::string& test, const std::string& out) {
    inst(name, "sg13g2_mux2_2", {{"A0", functional}, {"A1", test}, {"S", "test_mode"}, {"X", out}});
  }

  std::string text(const std::string& home) const {
    std::vector<std::string> lines = {"clutha-design 1", "design " + name_, "units 1000", "liberty " + home + cli::liberty_path,
                                      "die 0 0 300000 300000", "core 10000 10000 290000 290000"};
    for (int r = 0; r < 70; ++r)
      lines.push_back("row 10000 " + std::to_string(10000 + r * row_height) + " 290000 " +
                      std::to_string(10000 + (r + 1) * row_height));
    for (const std::string& master : used_)
      lines.push_back("master " + master + " CORE " + std::to_string(masters().at(master).width) + " " +
                      std::to_string(row_height));
    for (const std::string& master : used_)
      for (const auto& [pin, direction] : masters().at(master).pins)
        lines.push_back("mterm " + master + " " + pin + " " + direction + " signal");
    lines.insert(lines.end(), ports_.begin(), ports_.end());
    lines.insert(lines.end(), insts_.begin(), insts_.end());
    for (const std::string& net : nets_) lines.push_back("net " + net + " -");
    lines.insert(lines.end(), conns_.begin(), conns_.end());
    return cli::join_lines(lines);
  }

  std::string setup() const {
    return "clutha-setup 1\nchains " + std::to_string(chains_) +
           "\nscan_in scan_in[*]\nscan_out scan_out[*]\ntest_clock test_clk\nregister u_test_ctrl.*\n"
           "shift_value u_test_ctrl.update_scan_enable_reg 1\nshift_value u_test_ctrl.update_test_mode_reg 1\n"
           "scan_enable u_test_ctrl.update_scan_enable_reg Q\nhold_margin 0.06\n";
  }

  // Swaps the master of one instance, keeping its name and connections
  void replace(const std::string& name, const std::string& master, const std::map<std::string, std::string>& pins) {
    std::string prefix = "inst " + name + " ";
    for (std::string& line : insts_) {
      if (line.compare(0, prefix.size(), prefix) != 0) continue;
      std::vector<std::string> record = cli::fields(line);
      record[2] = master;
      record[5] = std::to_string(std::stoll(record[3]) + masters().at(master).width);
      line = cli::join(record);
      used_.insert(master);
    }
    std::string conn = "conn " + name + " ";
    conns_.erase(std::remove_if(conns_.begin(), conns_.end(),
                                [&](const std::string& line) { return line.compare(0, conn.size(), conn) == 0; }),
                 conns_.end());
    for (const auto& [pin, net] : pins) {
      add_net(net);
      conns_.push_back(conn + pin + " " + net);
    }
  }

 private:
  std::string name_;
  int chains_;
  int slot_ = 0;
  std::set<std::string> used_;
  std::vector<std::string> ports_, insts_, conns_, nets_;
  std::set<std::string> net_set_;

  void add_net(const std::string& net) {
    if (net != "-" && net_set_.insert(net).second) nets_.push_back(net);
  }
};

// Files and results of one case
struct Run {
  std::string folder, design, setup, out;
  cli::Result stitch;
  std::string report, summary;
  std::map<std::string, int> partitions;  // from the stitch report
  std::vector<cli::DefChain> segments;
  std::map<std::string, std::string> partition_of;  // flop -> SCANDEF partition
  cli::View start, stitched;
  cli::ChangeList changes;
  std::string stitched_path;
};

inline std::map<std::string, int> partition_table(const std::string& report) {
  std::map<std::string, int> table;
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Partitions"))) {
    std::vector<std::string> row = cli::fields(line);
    if (row.size() == 2 && row[0] != "partition" && row[0].find_first_not_of('-') != std::string::npos)
      table[row[0]] = std::atoi(row[1].c_str());
  }
  return table;
}

// Writes the case, stitches it and applies the change list to a copy of the view
inline Run stitch_case(const Block& block, const std::string& work, const std::string& name) {
  Run run;
  run.folder = work + "/" + name;
  cli::fs::create_directories(run.folder);
  run.design = run.folder + "/design.view";
  run.setup = run.folder + "/clutha.setup";
  run.out = run.folder + "/stitch";
  cli::write_text(run.design, block.text(cli::flow_home()));
  cli::write_text(run.setup, block.setup());
  run.start = cli::load_view(run.design);

  run.stitch = cli::run({"stitch", "--design", run.design, "--setup", run.setup, "--out", run.out}, run.folder, "stitch");
  if (run.stitch.status != 0) {
    std::cout << run.stitch.all() << std::endl;
    return run;
  }
  run.report = cli::read_text(run.out + "/stitch.rpt");
  run.summary = cli::read_text(run.out + "/summary.json");
  run.partitions = partition_table(run.report);
  std::string error;
  CHECK_MSG(cli::parse_scandef(cli::read_text(run.out + "/scan.def"), run.segments, error), "scan.def: " << error);
  for (const cli::DefChain& segment : run.segments)
    for (const cli::ScanElement& element : segment.ordered) run.partition_of[element.inst] = segment.partition;
  bool parsed = cli::parse_changes(cli::read_text(run.out + "/changes.txt"), run.changes, error);
  CHECK_MSG(parsed, "changes.txt: " << error);
  run.stitched = run.start;
  bool applied = parsed && cli::apply_changes(run.stitched, run.changes, error);
  CHECK_MSG(applied, "change list does not apply: " << error);
  run.stitched_path = run.folder + "/stitched.view";
  cli::write_text(run.stitched_path, cli::write_view(run.stitched));
  return run;
}

struct Traced {
  cli::Result result;
  std::string report, summary;
};

inline Traced trace(const Run& run, const std::string& design, const std::string& tag) {
  Traced traced;
  std::string out = run.folder + "/" + tag;
  traced.result =
      cli::run({"trace", "--design", design, "--setup", run.setup, "--scandef", run.out + "/scan.def", "--out", out}, run.folder, tag);
  traced.report = cli::read_text(out + "/trace.rpt");
  traced.summary = cli::read_text(out + "/summary.json");
  CHECK_MSG(!traced.report.empty(), tag << ": trace.rpt missing");
  return traced;
}

// Checks the partitions and their sizes, a latch at every junction of SCANDEF segments, and a passing trace
inline void check_stitch(const Run& run, const std::map<std::string, int>& partitions, int latches) {
  CHECK_EQ(run.stitch.status, 0);
  if (run.stitch.status != 0) return;
  std::string found;
  for (const auto& [name, count] : run.partitions) found += " " + name + ":" + std::to_string(count);
  std::cout << "   partitions" << found << std::endl;
  CHECK_MSG(run.partitions == partitions, "stitch report partitions" << found);
  CHECK_EQ(cli::summary_value(run.summary, "latches"), std::to_string(latches));

  // every junction of two segments is a lockup latch between two partitions
  int junctions = 0;
  for (const auto& [chain, segments] : cli::by_chain(run.segments)) {
    for (size_t s = 1; s < segments.size(); ++s) {
      ++junctions;
      CHECK_MSG(segments[s].start_inst.compare(0, 14, "clutha_lockup_") == 0,
                "chain " << chain << " segment " << s << " starts at " << segments[s].start_inst << ", not at a latch");
      CHECK_MSG(segments[s].partition != segments[s - 1].partition,
                "chain " << chain << " segments " << s - 1 << " and " << s << " share partition " << segments[s].partition);
    }
  }
  CHECK_EQ(junctions, latches);

  Traced traced = trace(run, run.stitched_path, "trace");
  CHECK_EQ(traced.result.status, 0);
  if (traced.result.status != 0) std::cout << traced.report << traced.result.all() << std::endl;
}

// Flops whose names start with a prefix share one SCANDEF partition, and no other flop has it
inline void check_partition_members(const Run& run, const std::string& prefix, const std::string& partition) {
  for (const auto& [flop, found] : run.partition_of) {
    bool member = flop.compare(0, prefix.size(), prefix) == 0;
    CHECK_MSG(member == (found == partition), flop << " is in " << found << " (" << prefix << "* belong to " << partition << ")");
  }
}

// The only lockup latch of a stitch, with the net on its gate
inline std::pair<std::string, std::string> only_latch(const Run& run) {
  for (const auto& name : run.stitched.inst_order) {
    if (name.compare(0, 14, "clutha_lockup_") != 0 || name.find("_tie") != std::string::npos) continue;
    std::string gate = run.stitched.net_of(name, "GATE_N");
    if (gate.empty()) gate = run.stitched.net_of(name, "GATE");
    return {name, gate};
  }
  CHECK_MSG(false, "the stitch added no lockup latch");
  return {"", ""};
}

// Removes the latch from a copy of the stitched view and joins its receiver to the launcher's output
inline std::string without_latch(const Run& run, const std::string& latch) {
  cli::View view = run.stitched;
  std::string data = view.net_of(latch, "D");
  std::string out = view.net_of(latch, "Q");
  for (const auto& [inst, pin] : view.pins_on(out))
    if (inst != latch) view.conns[inst][pin] = data;
  view.insts.erase(latch);
  view.conns.erase(latch);
  view.inst_order.erase(std::remove(view.inst_order.begin(), view.inst_order.end(), latch), view.inst_order.end());
  std::string path = run.folder + "/no_latch.view";
  cli::write_text(path, cli::write_view(view));
  return path;
}

// Moves the latch's gate onto another net in a copy of the stitched view
inline std::string regated(const Run& run, const std::string& latch, const std::string& net) {
  cli::View view = run.stitched;
  std::string pin = view.net_of(latch, "GATE_N").empty() ? "GATE" : "GATE_N";
  view.conns[latch][pin] = net;
  std::string path = run.folder + "/regated.view";
  cli::write_text(path, cli::write_view(view));
  return path;
}

// Reason of the first break row in a trace report
inline std::string break_reason(const std::string& report) {
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Breaks and mismatches"))) {
    std::vector<std::string> row = cli::fields(line);
    if (!row.empty() && std::isdigit(static_cast<unsigned char>(row[0][0]))) return line;
  }
  return "";
}

}  // namespace domains
