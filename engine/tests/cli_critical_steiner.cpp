// Wire that a link adds to a critical launcher's output net
#include "critical_support.h"

namespace {

struct Flop {
  std::string name, master;
  int64_t x = 0, y = 0;
};

// A functional buffer on one output of a flop
struct Sink {
  std::string name;
  int64_t x = 0, y = 0;
  std::string driver, pin;
};

// One chain, one partition on the test clock, a die of 400 um square. Every cell is centred on its point.
std::string design_view(const std::vector<Flop>& flops, const std::vector<Sink>& sinks, const std::string& home) {
  std::vector<std::string> lines = {"clutha-design 1", "design tree", "units 1000", "liberty " + home + cli::liberty_path,
                                    "die 0 0 400000 400000", "core 10000 10000 390000 390000"};
  for (int r = 0; r < 100; ++r)
    lines.push_back("row 10000 " + std::to_string(10000 + 3780 * r) + " 390000 " + std::to_string(13780 + 3780 * r));
  lines.insert(lines.end(), {"master sg13g2_sdfrbpq_1 CORE 16800 3780", "master sg13g2_sdfrbp_1 CORE 18240 3780",
                             "master sg13g2_buf_1 CORE 1920 3780", "master sg13g2_tielo CORE 1920 3780",
                             "master sg13g2_tiehi CORE 1920 3780"});
  for (const char* master : {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbp_1"})
    for (const char* pin : {"D input", "SCD input", "SCE input", "CLK input", "RESET_B input", "Q output"})
      lines.push_back(std::string("mterm ") + master + " " + pin + " signal");
  lines.insert(lines.end(), {"mterm sg13g2_sdfrbp_1 Q_N output signal", "mterm sg13g2_buf_1 A input signal",
                             "mterm sg13g2_buf_1 X output signal", "mterm sg13g2_tielo L_LO output signal",
                             "mterm sg13g2_tiehi L_HI output signal"});

  std::vector<std::string> nets = {"tclk", "din", "tcr_clk", "tcr_rst_n", "tcr_sdi", "tcr_se", "tie_lo", "tie_hi", "scan_in[0]", "so_tie"};
  lines.insert(lines.end(), {"port scan_in[0] input 200000 0 scan_in[0]", "port scan_out[0] output 400000 250000 so_tie",
                             "port tclk input 0 48000 tclk", "port din input 0 52000 din", "port tcr_clk input 0 72000 tcr_clk",
                             "port tcr_rst_n input 0 76000 tcr_rst_n", "port tcr_sdi input 0 80000 tcr_sdi"});

  auto box = [](const std::string& name, const std::string& master, int64_t x, int64_t y, int64_t width) {
    return "inst " + name + " " + master + " " + std::to_string(x - width / 2) + " " + std::to_string(y - 1890) + " " +
           std::to_string(x + width / 2) + " " + std::to_string(y + 1890) + " R0 PLACED -";
  };
  lines.push_back(box("u_tcr.se_q_reg", "sg13g2_sdfrbpq_1", 40000, 380000, 16800));
  lines.push_back(box("u_tie_lo", "sg13g2_tielo", 60000, 380000, 1920));
  lines.push_back(box("u_tie_hi", "sg13g2_tiehi", 64000, 380000, 1920));
  lines.push_back(box("u_so_tie", "sg13g2_tielo", 386000, 250000, 1920));
  for (const Flop& flop : flops) lines.push_back(box(flop.name, flop.master, flop.x, flop.y, flop.master == "sg13g2_sdfrbp_1" ? 18240 : 16800));
  for (const Sink& sink : sinks) lines.push_back(box(sink.name, "sg13g2_buf_1", sink.x, sink.y, 1920));

  lines.insert(lines.end(), {"conn u_tcr.se_q_reg D tcr_sdi", "conn u_tcr.se_q_reg SCD tie_lo", "conn u_tcr.se_q_reg SCE tie_lo",
                             "conn u_tcr.se_q_reg CLK tcr_clk", "conn u_tcr.se_q_reg RESET_B tcr_rst_n",
                             "conn u_tcr.se_q_reg Q tcr_se", "conn u_tie_lo L_LO tie_lo", "conn u_tie_hi L_HI tie_hi",
                             "conn u_so_tie L_LO so_tie"});
  for (const Flop& flop : flops) {
    for (const char* pin : {"D din", "SCD tie_lo", "SCE tcr_se", "CLK tclk", "RESET_B tie_hi"}) lines.push_back("conn " + flop.name + " " + pin);
    lines.push_back("conn " + flop.name + " Q " + flop.name + "_q");
    nets.push_back(flop.name + "_q");
    if (flop.master == "sg13g2_sdfrbp_1") {
      lines.push_back("conn " + flop.name + " Q_N " + flop.name + "_qn");
      nets.push_back(flop.name + "_qn");
    }
  }
  for (const Sink& sink : sinks) {
    lines.push_back("conn " + sink.name + " A " + sink.driver + (sink.pin == "Q_N" ? "_qn" : "_q"));
    lines.push_back("conn " + sink.name + " X " + sink.name + "_x");
    nets.push_back(sink.name + "_x");
  }
  for (const std::string& net : nets) lines.push_back("net " + net + " -");
  return cli::join_lines(lines);
}

struct Outcome {
  std::string successor;
  double added = -1;          // report row, um
  double summary_added = -1;  // summary, um
};

// Stitch with the launcher as the one critical launcher and read the wire charged to its link
Outcome stitch(const std::string& work, const std::string& tag, const std::vector<Flop>& flops, const std::vector<Sink>& sinks,
               const std::string& launcher, const std::string& home) {
  std::string design = work + "/" + tag + ".view";
  cli::write_text(design, design_view(flops, sinks, home));
  std::string setup = work + "/" + tag + ".setup";
  cli::write_text(setup, critical::setup_text(1, "critical_launchers 1\n"));
  critical::SlackCorner corner{"slow", "-0.8000", {{"u_tcr.se_q_reg", "-2.0000"}}};
  for (const Flop& flop : flops) corner.slack[flop.name] = flop.name == launcher ? "-0.8000" : "0.6000";
  std::string slack = work + "/" + tag + ".slack";
  cli::write_text(slack, critical::slack_view({corner}));

  std::string out = work + "/" + tag;
  cli::Result result = cli::run({"stitch", "--design", design, "--setup", setup, "--slack", slack, "--out", out}, work, tag);
  CHECK_EQ(result.status, 0);
  if (result.status != 0) std::cout << result.all() << std::endl;
  Outcome outcome;
  outcome.successor = critical::successor(critical::chain_orders(critical::read_scandef(out + "/scan.def")), launcher);
  std::string report = cli::read_text(out + "/stitch.rpt");
  std::cout << cli::report_section(report, "Critical launchers");
  auto rows = critical::critical_rows(report);
  CHECK_MSG(rows.count(launcher) && rows[launcher].size() == 5, launcher << " has no five-field row among the critical launchers");
  if (rows.count(launcher) && rows[launcher].size() == 5) outcome.added = std::stod(rows[launcher][4]);
  outcome.summary_added = critical::summary_number(cli::read_text(out + "/summary.json"), "critical_added_wire_um");
  return outcome;
}

}  // namespace

int main() {
  return check::run("cli_critical_steiner", [] {
    std::string work = cli::work_dir("cli_critical_steiner");
    std::string home = cli::flow_home();

    // The launcher sits at the centre of a 200 um square with a sink at each corner, and the receiver at (50, 150)
    // from the square's lower-left corner. Every minimum rectilinear spanning or Steiner tree of the five points
    // passes 50 um from the receiver, while the box of the net holds it.
    check::section("receiver inside the box of the launcher's sinks");
    {
      const int64_t left = 100000, bottom = 100000, side = 200000;
      std::vector<Flop> flops = {{"u_sq.l_reg", "sg13g2_sdfrbpq_1", left + side / 2, bottom + side / 2},
                                 {"u_sq.r_reg", "sg13g2_sdfrbpq_1", left + 50000, bottom + 150000}};
      std::vector<Sink> sinks = {{"u_sq.sink_ll", left, bottom, "u_sq.l_reg", "Q"},
                                 {"u_sq.sink_lr", left + side, bottom, "u_sq.l_reg", "Q"},
                                 {"u_sq.sink_ul", left, bottom + side, "u_sq.l_reg", "Q"},
                                 {"u_sq.sink_ur", left + side, bottom + side, "u_sq.l_reg", "Q"}};
      Outcome outcome = stitch(work, "square", flops, sinks, "u_sq.l_reg", home);
      std::cout << "   u_sq.l_reg is followed by '" << outcome.successor << "', charged " << outcome.added << " um" << std::endl;
      CHECK_EQ(outcome.successor, std::string("u_sq.r_reg"));
      CHECK_MSG(outcome.added > 0, "the receiver inside the box is charged " << outcome.added << " um");
      CHECK_NEAR(outcome.added, 50.0, 0.15);
      CHECK_NEAR(outcome.summary_added, outcome.added, 0.15);
    }

    // The launcher's Q net has one sink 50 um below it, and its Q_N net a sink that would widen the box over the
    // receiver. The link rides Q, so the receiver is charged its 100 um from the Q net's tree.
    check::section("sinks of Q_N left out");
    {
      std::vector<Flop> flops = {{"u_qn.l_reg", "sg13g2_sdfrbp_1", 200000, 200000}, {"u_qn.r_reg", "sg13g2_sdfrbpq_1", 250000, 250000}};
      std::vector<Sink> sinks = {{"u_qn.sink_q", 200000, 150000, "u_qn.l_reg", "Q"}, {"u_qn.sink_qn", 300000, 300000, "u_qn.l_reg", "Q_N"}};
      Outcome outcome = stitch(work, "q_n", flops, sinks, "u_qn.l_reg", home);
      std::cout << "   u_qn.l_reg is followed by '" << outcome.successor << "', charged " << outcome.added << " um" << std::endl;
      CHECK_EQ(outcome.successor, std::string("u_qn.r_reg"));
      CHECK_NEAR(outcome.added, 100.0, 0.15);
      CHECK_NEAR(outcome.summary_added, outcome.added, 0.15);
    }
  });
}
