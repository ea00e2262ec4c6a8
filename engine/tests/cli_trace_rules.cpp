// Trace of crossings, lockup latches, edge order and flops left out
#include <functional>

#include "cli.h"

using cli::View;

using ViewEdit = std::function<void(View&)>;
using TextEdit = std::function<std::string(const std::string&)>;

struct Fault {
  std::string name;
  ViewEdit edit_view;
  TextEdit edit_scandef;
  int chain;                        // the chain that must break
  std::vector<std::string> named;   // its break row names one of these
  std::string reason;               // and holds this text, when given
  std::string absent = "";          // text that no break row may hold
};

static void rewire(View& view, const std::string& inst, const std::string& pin, const std::string& net) {
  CHECK_MSG(view.insts.count(inst), "no instance " << inst);
  CHECK_MSG(!view.direction(view.master_of(inst), pin).empty(), inst << " has no pin " << pin);
  if (net.empty()) {
    view.conns[inst].erase(pin);
    return;
  }
  if (!view.nets.count(net)) {
    view.net_order.push_back(net);
    view.nets[net] = "-";
  }
  view.conns[inst][pin] = net;
}

static void remove_inst(View& view, const std::string& inst) {
  CHECK_MSG(view.insts.count(inst), "no instance " << inst);
  view.insts.erase(inst);
  view.conns.erase(inst);
  view.inst_order.erase(std::remove(view.inst_order.begin(), view.inst_order.end(), inst), view.inst_order.end());
}

static void remove_net(View& view, const std::string& net) {
  CHECK_MSG(view.pins_on(net).empty() && view.ports_on(net).empty(), "net " << net << " still in use");
  view.nets.erase(net);
  view.net_order.erase(std::remove(view.net_order.begin(), view.net_order.end(), net), view.net_order.end());
}

static std::string replace_text(std::string text, const std::string& from, const std::string& to) {
  size_t at = text.find(from);
  CHECK_MSG(at != std::string::npos, "SCANDEF lacks '" << from.substr(0, 60) << "'");
  if (at != std::string::npos) text.replace(at, from.size(), to);
  return text;
}

// Two segments joined into the first, as a SCANDEF without the latch between them would list them
static std::string join_segments(const std::string& text, const std::string& latch, const std::string& second) {
  std::string joint = "  + STOP " + latch + " D ;\n- " + second + "\n";
  size_t at = text.find(joint);
  CHECK_MSG(at != std::string::npos, "SCANDEF has no junction at " << latch);
  if (at == std::string::npos) return text;
  size_t ordered = text.find("  + ORDERED\n", at);
  std::string joined = text.substr(0, at) + text.substr(ordered + 12);
  return replace_text(joined, "SCANCHAINS 5 ;", "SCANCHAINS 4 ;");
}

// Give a latch another cell with the same D and Q nets and its gate on the given net.
// The sg13g2_dllrq_1 has GATE_N and RESET_B where the sg13g2_dlhq_1 has GATE, so every pin is connected afresh.
static void set_latch(View& view, const std::string& latch, const std::string& master, const std::string& gate) {
  CHECK_MSG(view.masters.count(master), "view has no master " << master);
  if (!view.masters.count(master)) return;
  std::string data = view.net_of(latch, "D");
  std::string out = view.net_of(latch, "Q");
  CHECK_MSG(!data.empty() && !out.empty(), latch << " lacks a D or Q net");
  view.conns[latch].clear();
  cli::Inst& cell = view.insts[latch];
  cell.master = master;
  cell.x1 = cell.x0 + std::stoll(view.masters[master][3]);
  rewire(view, latch, "D", data);
  rewire(view, latch, "Q", out);
  if (master == "sg13g2_dllrq_1") {
    rewire(view, latch, "GATE_N", gate);
    rewire(view, latch, "RESET_B", "tie_hi");
  } else {
    rewire(view, latch, "GATE", gate);
  }
}

// Move u_b.f0_reg onto the inverted clk_a and join it to u_b.f1_reg through a new latch on its clock net
static void fall_to_fall(View& view, const std::string& master) {
  rewire(view, "u_b.f0_reg", "CLK", "clk_a_f");
  view.inst_order.push_back("clutha_lockup_1_fall");
  view.insts["clutha_lockup_1_fall"] = {"clutha_lockup_1_fall", master, 120000, 32680, 120000, 36460, "R0", "PLACED", "-"};
  rewire(view, "clutha_lockup_1_fall", "D", "q_b_f0");
  rewire(view, "clutha_lockup_1_fall", "Q", "clutha_scan_1_fall");
  rewire(view, "u_b.f1_reg", "SCD", "clutha_scan_1_fall");
  set_latch(view, "clutha_lockup_1_fall", master, "clk_a_f");
}

// SCANDEF for fall_to_fall: chain 1 becomes clk_a_fall, clk_b_fall, clk_b_rise
static std::string split_fall_segment(const std::string& text) {
  std::string from =
      "- chain1_seg0\n  + PARTITION clk_b_fall\n  + START PIN scan_in[1]\n  + ORDERED\n"
      "    ( u_b.f0_reg ( IN SCD ) ( OUT Q ) )\n    ( u_b.f1_reg ( IN SCD ) ( OUT Q ) )\n"
      "  + STOP clutha_lockup_1_0 D ;\n- chain1_seg1\n";
  std::string to =
      "- chain1_seg0\n  + PARTITION clk_a_fall\n  + START PIN scan_in[1]\n  + ORDERED\n"
      "    ( u_b.f0_reg ( IN SCD ) ( OUT Q ) )\n  + STOP clutha_lockup_1_fall D ;\n"
      "- chain1_seg1\n  + PARTITION clk_b_fall\n  + START clutha_lockup_1_fall Q\n  + ORDERED\n"
      "    ( u_b.f1_reg ( IN SCD ) ( OUT Q ) )\n  + STOP clutha_lockup_1_0 D ;\n- chain1_seg2\n";
  return replace_text(replace_text(text, from, to), "SCANCHAINS 5 ;", "SCANCHAINS 6 ;");
}

struct Planted {
  cli::Result result;
  std::string report;
  std::string summary;
};

// Write the edited view and SCANDEF into folder and trace them
static Planted trace_planted(const View& start, const std::string& start_def, const ViewEdit& edit_view,
                             const TextEdit& edit_scandef, const std::string& setup, const std::string& scandef,
                             const std::string& folder) {
  cli::fs::create_directories(folder);
  View view = start;
  edit_view(view);
  std::string view_text = cli::write_view(view);
  View parsed;
  std::string error;
  CHECK_MSG(cli::parse_view(view_text, parsed, error), "planted view: " << error);
  std::string view_path = folder + "/design.view";
  cli::write_text(view_path, view_text);
  std::string def_path = scandef;
  if (edit_scandef) {
    std::string text = edit_scandef(start_def);
    std::vector<cli::DefChain> planted;
    CHECK_MSG(text != start_def, "SCANDEF edit changed nothing");
    CHECK_MSG(cli::parse_scandef(text, planted, error), "planted SCANDEF: " << error);
    def_path = folder + "/scan.def";
    cli::write_text(def_path, text);
  }

  std::string out = folder + "/out";
  Planted trace;
  trace.result = cli::run({"trace", "--design", view_path, "--setup", setup, "--scandef", def_path, "--out", out},
                          folder, "trace");
  trace.report = cli::read_text(out + "/trace.rpt");
  trace.summary = cli::read_text(out + "/summary.json");
  CHECK_MSG(!trace.report.empty(), "trace.rpt missing");
  return trace;
}

// Fields of one chain's row in the Chains table: chain, scan-in, scan-out, flops, latches, status
static std::vector<std::string> chain_row(const std::string& report, int chain) {
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Chains"))) {
    std::vector<std::string> row = cli::fields(line);
    if (!row.empty() && row[0] == std::to_string(chain)) return row;
  }
  return {};
}

int main() {
  return check::run("cli_trace_rules", [] {
    std::string work = cli::work_dir("cli_trace_rules");
    std::string design = cli::prepare_case("stitched.view", work);
    std::string setup = cli::prepare_case("clutha.setup", work);
    std::string scandef = cli::prepare_case("stitched.def", work);
    const View start = cli::load_view(design);
    const std::string start_def = cli::read_text(scandef);

    // the hand-stitched design must trace, or no fault below means anything
    check::section("hand-stitched design traces");
    cli::Result control = cli::run({"trace", "--design", design, "--setup", setup, "--scandef", scandef, "--out",
                                    work + "/control"},
                                   work, "control");
    CHECK_EQ(control.status, 0);
    if (control.status != 0) std::cout << cli::read_text(work + "/control/trace.rpt") << control.all() << std::endl;

    // Legal latches that the gate and phase rules must accept
    struct Legal {
      std::string name;
      ViewEdit edit_view;
      TextEdit edit_scandef;
      int chain;            // the edited chain
      std::string latches;  // its latch count in the Chains table
    };
    std::vector<Legal> legal;
    legal.push_back({"falling-to-falling crossing with a sg13g2_dllrq_1 traces",
                     [](View& view) { fall_to_fall(view, "sg13g2_dllrq_1"); }, split_fall_segment, 1, "2"});

    // clk_b_n is inverted like clk_b_f and lies ahead of its buffer, as a net split by the tree builder would
    legal.push_back({"latch gated from another net of the launcher's clock traces",
                     [](View& view) { rewire(view, "clutha_lockup_1_0", "GATE", "clk_b_n"); }, nullptr, 1, "1"});

    int legal_index = 0;
    for (const Legal& each : legal) {
      check::section(each.name);
      Planted trace = trace_planted(start, start_def, each.edit_view, each.edit_scandef, setup, scandef,
                                    work + "/legal" + std::to_string(legal_index++));
      CHECK_EQ(trace.result.status, 0);
      CHECK_EQ(cli::summary_value(trace.summary, "pass"), std::string("true"));
      std::vector<std::string> row = chain_row(trace.report, each.chain);
      CHECK_MSG(row.size() == 6 && row[3] == "4" && row[4] == each.latches && row[5] == "ok",
                "chain " << each.chain << " row '" << cli::join(row) << "', expected 4 flops, " << each.latches
                         << " latches, ok");
      if (trace.result.status != 0) std::cout << trace.report << trace.result.all() << std::endl;
    }

    std::vector<Fault> faults;
    faults.push_back({"domain crossing without a lockup latch",
                      [](View& view) {
                        rewire(view, "u_b.r0_reg", "SCD", "q_a_r1");
                        remove_inst(view, "clutha_lockup_0_1");
                        remove_net(view, "clutha_scan_0_1");
                      },
                      [](const std::string& text) { return join_segments(text, "clutha_lockup_0_1", "chain0_seg2"); }, 0,
                      {"u_a.r1_reg", "u_b.r0_reg"}, "missing lockup latch"});
    faults.push_back({"edge crossing without a lockup latch",
                      [](View& view) {
                        rewire(view, "u_b.r1_reg", "SCD", "q_b_f1");
                        remove_inst(view, "clutha_lockup_1_0");
                        remove_net(view, "clutha_scan_1_0");
                      },
                      [](const std::string& text) { return join_segments(text, "clutha_lockup_1_0", "chain1_seg1"); }, 1,
                      {"u_b.f1_reg", "u_b.r1_reg"}, "missing lockup latch"});

    // chain 1 turned round: clk_b rise, a sg13g2_dllrq_1 on the launcher's clock, then clk_b fall
    faults.push_back({"falling edge after rising edge",
                      [](View& view) {
                        rewire(view, "clutha_lockup_1_0", "GATE", "");
                        cli::Inst& latch = view.insts["clutha_lockup_1_0"];
                        latch.master = "sg13g2_dllrq_1";
                        latch.x1 = latch.x0 + 7680;
                        rewire(view, "u_b.r1_reg", "SCD", "scan_in[1]");
                        rewire(view, "clutha_lockup_1_0", "D", "q_b_r2");
                        rewire(view, "clutha_lockup_1_0", "GATE_N", "clk_b_r");
                        rewire(view, "clutha_lockup_1_0", "RESET_B", "tie_hi");
                        rewire(view, "u_b.f0_reg", "SCD", "clutha_scan_1_0");
                        view.ports["scan_out[1]"].net = "q_b_f1";
                      },
                      [](const std::string& text) {
                        size_t from = text.find("- chain1_seg0");
                        size_t to = text.find("END SCANCHAINS");
                        CHECK(from != std::string::npos && to != std::string::npos);
                        if (from == std::string::npos || to == std::string::npos) return text;
                        return text.substr(0, from) +
                               "- chain1_seg0\n  + PARTITION clk_b_rise\n  + START PIN scan_in[1]\n  + ORDERED\n"
                               "    ( u_b.r1_reg ( IN SCD ) ( OUT Q ) )\n    ( u_b.r2_reg ( IN SCD ) ( OUT Q ) )\n"
                               "  + STOP clutha_lockup_1_0 D ;\n"
                               "- chain1_seg1\n  + PARTITION clk_b_fall\n  + START clutha_lockup_1_0 Q\n  + ORDERED\n"
                               "    ( u_b.f0_reg ( IN SCD ) ( OUT Q ) )\n    ( u_b.f1_reg ( IN SCD ) ( OUT Q ) )\n"
                               "  + STOP PIN scan_out[1] ;\n" +
                               text.substr(to);
                      },
                      1, {"u_b.f0_reg", "u_b.r2_reg", "clutha_lockup_1_0"}, ""});

    // u_a.r0_reg stays in the netlist's chain and the SCANDEF, but the classifier leaves it out
    faults.push_back({"flop behind a clock gate without test enable",
                      [](View& view) {
                        view.master_order.push_back("sg13g2_lgcp_1");
                        view.masters["sg13g2_lgcp_1"] = {"master", "sg13g2_lgcp_1", "CORE", "7200", "3780"};
                        view.mterms["sg13g2_lgcp_1"] = {{"GATE", "input"}, {"CLK", "input"}, {"GCLK", "output"}};
                        view.port_order.push_back("en_a");
                        view.ports["en_a"] = {"en_a", "input", 0, 60000, "en_a"};
                        view.inst_order.push_back("u_clk_a_cg");
                        view.insts["u_clk_a_cg"] = {"u_clk_a_cg", "sg13g2_lgcp_1", 24000, 44020, 31200, 47800, "R0", "PLACED", "-"};
                        rewire(view, "u_clk_a_cg", "CLK", "clk_a_r");
                        rewire(view, "u_clk_a_cg", "GATE", "en_a");
                        rewire(view, "u_clk_a_cg", "GCLK", "clk_a_g");
                        rewire(view, "u_a.r0_reg", "CLK", "clk_a_g");
                      },
                      nullptr, 0, {"u_a.r0_reg"}, ""});
    faults.push_back({"flop whose output net is dont-touch", [](View& view) { view.nets["q_a_r0"] = "dont_touch"; }, nullptr,
                      0, {"u_a.r0_reg"}, ""});

    // wrong cell at a crossing
    faults.push_back({"rising-to-rising latch with an active-high gate",
                      [](View& view) { set_latch(view, "clutha_lockup_0_1", "sg13g2_dlhq_1", "clk_a_r"); }, nullptr, 0,
                      {"clutha_lockup_0_1"},
                      "lockup latch clutha_lockup_0_1 is transparent while the test clock is high, but u_b.r0_reg "
                      "captures on its rising edge"});
    faults.push_back({"falling-to-rising latch with an active-low gate in clk_a",
                      [](View& view) { set_latch(view, "clutha_lockup_0_0", "sg13g2_dllrq_1", "clk_a_f"); }, nullptr, 0,
                      {"clutha_lockup_0_0"},
                      "lockup latch clutha_lockup_0_0 is transparent while the test clock is high, but u_a.r0_reg "
                      "captures on its rising edge"});
    faults.push_back({"falling-to-rising latch with an active-low gate in clk_b",
                      [](View& view) { set_latch(view, "clutha_lockup_1_0", "sg13g2_dllrq_1", "clk_b_f"); }, nullptr, 1,
                      {"clutha_lockup_1_0"},
                      "lockup latch clutha_lockup_1_0 is transparent while the test clock is high, but u_b.r1_reg "
                      "captures on its rising edge"});
    faults.push_back({"falling-to-falling latch with an active-high gate",
                      [](View& view) { fall_to_fall(view, "sg13g2_dlhq_1"); }, split_fall_segment, 1,
                      {"clutha_lockup_1_fall"},
                      "lockup latch clutha_lockup_1_fall is transparent while the test clock is low, but u_b.f1_reg "
                      "captures on its falling edge"});

    // Each new gate net has the parity of the launcher's clock net, so only the gate rule can catch it
    faults.push_back({"latch gated by the receiver's clock net",
                      [](View& view) { rewire(view, "clutha_lockup_0_1", "GATE_N", "clk_b_r"); }, nullptr, 0,
                      {"clutha_lockup_0_1"},
                      "lockup latch clutha_lockup_0_1 is gated from clk_b, not from the clock of u_a.r1_reg (clk_a)",
                      "transparent while"});
    faults.push_back({"latch gated by the other domain's inverted clock",
                      [](View& view) { rewire(view, "clutha_lockup_0_0", "GATE", "clk_b_f"); }, nullptr, 0,
                      {"clutha_lockup_0_0"},
                      "lockup latch clutha_lockup_0_0 is gated from clk_b, inverted, not from the clock of u_a.f0_reg "
                      "(clk_a, inverted)",
                      "transparent while"});

    int index = 0;
    for (const Fault& fault : faults) {
      check::section(fault.name);
      Planted trace = trace_planted(start, start_def, fault.edit_view, fault.edit_scandef, setup, scandef,
                                    work + "/fault" + std::to_string(index++));
      CHECK_EQ(trace.result.status, 1);
      std::string status = cli::trace_chain_status(trace.report, fault.chain);
      CHECK_MSG(status == "break", "chain " << fault.chain << " status '" << status << "'");
      CHECK_EQ(cli::summary_value(trace.summary, "pass"), std::string("false"));

      // every other chain is untouched and must still trace
      int others = 0;
      for (const std::string& line : cli::split_lines(cli::report_section(trace.report, "Chains"))) {
        std::vector<std::string> row = cli::fields(line);
        bool numbered = !row.empty() && row[0].find_first_not_of("0123456789") == std::string::npos;
        if (!numbered || row[0] == std::to_string(fault.chain)) continue;
        ++others;
        CHECK_MSG(row.back() == "ok", "chain " << row[0] << " status '" << row.back() << "'");
      }
      CHECK_MSG(others > 0, "Chains table lists no other chain");

      std::string breaks = cli::report_section(trace.report, "Breaks and mismatches");
      bool named = false;
      bool clean = true;
      for (const std::string& line : cli::split_lines(breaks)) {
        if (!fault.absent.empty() && cli::contains(line, fault.absent)) clean = false;
        std::vector<std::string> row = cli::fields(line);
        if (row.empty() || row[0] != std::to_string(fault.chain)) continue;
        if (!fault.reason.empty() && !cli::contains(line, fault.reason)) continue;
        for (const std::string& name : fault.named) named = named || cli::contains(line, name);
      }
      std::string wanted;
      for (const std::string& name : fault.named) wanted += " " + name;
      CHECK_MSG(named, "no break row of chain " << fault.chain << " names one of" << wanted
                                                << (fault.reason.empty() ? "" : " with '" + fault.reason + "'"));
      CHECK_MSG(clean, "a break row holds '" << fault.absent << "'");
      std::cout << breaks;
      if (!named || !clean || trace.result.status != 1) std::cout << trace.report << trace.result.all() << std::endl;
    }
  });
}
