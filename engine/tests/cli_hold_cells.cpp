// Hold cells at both corners, with derates and the setup margin
#include "liberty.h"
#include "timing_support.h"

using timing::number;

namespace {

struct Planted {
  double hold_fast = 0.3, hold_slow = 0.3, setup = 15.0;
};

// Cells of the fix into a receiving pin, from the report's table, or none
std::vector<std::string> cells_into(const std::string& report, const std::string& to) {
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Hold cells inserted"))) {
    std::vector<std::string> row = cli::fields(line);
    if (row.size() > 7 && row[3] + " " + row[4] == to) return std::vector<std::string>(row.begin() + 7, row.end());
  }
  return {};
}

// Reason given for a link left, or empty
std::string reason_for(const std::string& report, const std::string& to) {
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Hold paths left"))) {
    std::vector<std::string> row = cli::fields(line);
    if (row.size() == 8 && row[3] + " " + row[4] == to) return row[7];
  }
  return "";
}

// Smaller of the rise and fall delays of a buffer at a load, its input slew taken as its own output slew
double fast_delay(const clutha::LibCell& cell, double load) {
  const clutha::TimingArc* arc = nullptr;
  for (const auto& candidate : cell.pin("X")->arcs)
    if (candidate.related_pin == "A") arc = &candidate;
  double slew = arc->cell_rise.slew.front();
  for (int i = 0; i < 4; ++i)
    slew = 0.5 * (arc->rise_transition.lookup(slew, load) + arc->fall_transition.lookup(slew, load));
  return std::min(arc->cell_rise.lookup(slew, load), arc->cell_fall.lookup(slew, load));
}

}  // namespace

int main() {
  return check::run("cli_hold_cells", [] {
    std::string work = cli::work_dir("cli_hold_cells");
    std::string home = cli::flow_home();
    std::string design = cli::prepare_case("stitched.view", work);
    std::string scandef = cli::prepare_case("stitched.def", work);
    std::string setup = cli::prepare_case("clutha.setup", work);
    std::string setup_text = cli::read_text(setup);
    CHECK_MSG(!cli::contains(setup_text, "setup_margin"), "clutha.setup already sets setup_margin");

    // the scan-in link needs more at the slow corner, the second link more at the fast corner than four
    // cells give after the derate, and the third has room for a string at the default margin only
    const std::string scan_in_link = "u_a.f0_reg SCD", fast_link = "u_a.r1_reg SCD", room_link = "u_b.f1_reg SCD";
    std::map<std::string, Planted> planted = {
        {scan_in_link, {-0.40, -1.08, 5.0}}, {fast_link, {-0.93, -0.60, 2.46}}, {room_link, {-0.10, -0.10, 0.70}}};

    // Two sg13g2_dlygate4sd3_1 give less than twice the delay of one into the scan pin, because the first drives
    // the second's lighter input. A fast-corner deficit halfway between the two needs a third cell.
    const std::string load_link = "u_b.r2_reg SCD";
    clutha::Liberty fast_lib;
    fast_lib.read(home + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib");
    const clutha::LibCell* sd3 = fast_lib.cell("sg13g2_dlygate4sd3_1");
    const clutha::LibCell* scan = fast_lib.cell("sg13g2_sdfrbpq_1");
    double wire = 0.17 * 3.78 * 1e-3;
    double into_cell = fast_delay(*sd3, sd3->pin("A")->capacitance + wire);
    double into_scan = fast_delay(*sd3, scan->pin("SCD")->capacitance + wire);
    double real = 0.95 * (into_cell + into_scan), single_load = 0.95 * 2 * into_scan;
    std::cout << "   two cells give " << real << " ns, or " << single_load << " ns at the scan pin's load" << std::endl;
    CHECK_MSG(single_load - real > 0.001, "the loads differ by too little to tell apart");
    planted[load_link] = {0.05 - 0.5 * (real + single_load), 0.3, 15.0};
    cli::View view = cli::load_view(design);
    std::vector<cli::DefChain> segments;
    std::string error;
    CHECK_MSG(cli::parse_scandef(cli::read_text(scandef), segments, error), "stitched.def: " << error);
    std::string links_text = timing::timing_view(view, segments, {}, home);
    int found = 0;
    for (const auto& link : timing::chain_links(segments)) {
      Planted values;
      auto entry = planted.find(link[2] + " " + link[3]);
      if (entry != planted.end()) {
        values = entry->second;
        ++found;
      }
      links_text += "link fast " + cli::join(link) + " " + number(values.hold_fast) + " " + number(values.setup) + "\n";
      links_text += "link slow " + cli::join(link) + " " + number(values.hold_slow) + " " + number(values.setup) + "\n";
    }
    CHECK_EQ(found, 4);
    std::string links = work + "/stitched.links";
    cli::write_text(links, links_text);

    check::section("default setup margin");
    cli::Result plain = cli::run({"holdfix", "--design", design, "--setup", setup, "--scandef", scandef, "--timing", links,
                                  "--out", work + "/plain"},
                                 work, "plain");
    CHECK_EQ(plain.status, 0);
    if (plain.status != 0) std::cout << plain.all() << std::endl;
    std::string report = cli::read_text(work + "/plain/holdfix.rpt");
    CHECK_EQ(cli::summary_value(cli::read_text(work + "/plain/summary.json"), "setup_margin"), std::string("0.1000"));

    // -0.40 ns fast and -1.08 ns slow close with three cells or fewer
    std::vector<std::string> scan_in_cells = cells_into(report, scan_in_link);
    std::cout << "   scan-in link: " << cli::join(scan_in_cells) << std::endl;
    CHECK_MSG(!scan_in_cells.empty() && scan_in_cells.size() <= 3, "scan-in link gets " << scan_in_cells.size() << " cells");
    CHECK_EQ(reason_for(report, scan_in_link), std::string(""));

    // four sg13g2_dlygate4sd3_1 give 0.95 ns derated at the fast corner, short of 0.98 ns
    std::vector<std::string> fast_cells = cells_into(report, fast_link);
    std::cout << "   fast-corner link: " << cli::join(fast_cells) << ", " << reason_for(report, fast_link) << std::endl;
    CHECK(fast_cells.empty());
    CHECK_EQ(reason_for(report, fast_link), std::string("deficit_too_large"));

    std::vector<std::string> room_cells = cells_into(report, room_link);
    std::cout << "   link with 0.70 ns of room: " << cli::join(room_cells) << std::endl;
    CHECK(!room_cells.empty());
    CHECK_MSG(std::find(room_cells.begin(), room_cells.end(), "sg13g2_dlygate4sd3_1") == room_cells.end(),
              "sg13g2_dlygate4sd3_1 takes 0.64 ns of the 0.70 ns of room");

    std::vector<std::string> load_cells = cells_into(report, load_link);
    std::cout << "   link between the two loads: " << cli::join(load_cells) << std::endl;
    CHECK(!load_cells.empty());
    CHECK_MSG(load_cells != std::vector<std::string>(2, "sg13g2_dlygate4sd3_1"), "two cells timed at the scan pin's load");

    check::section("setup margin of 0.5 ns");
    std::string wide = work + "/wide.setup";
    cli::write_text(wide, setup_text + "setup_margin 0.5\n");
    cli::Result held = cli::run({"holdfix", "--design", design, "--setup", wide, "--scandef", scandef, "--timing", links,
                                 "--out", work + "/wide"},
                                work, "wide");
    CHECK_EQ(held.status, 0);
    std::string wide_report = cli::read_text(work + "/wide/holdfix.rpt");
    CHECK_EQ(cli::summary_value(cli::read_text(work + "/wide/summary.json"), "setup_margin"), std::string("0.5000"));
    CHECK(cells_into(wide_report, room_link).empty());
    CHECK_EQ(reason_for(wide_report, room_link), std::string("no_setup_room"));
    CHECK(!cells_into(wide_report, scan_in_link).empty());

    check::section("bad setup margins");
    const std::vector<std::string> bad_margins = {"setup_margin -0.1\n", "setup_margin fast\n",
                                                  "setup_margin 0.1\nsetup_margin 0.2\n", "setup_margin\n"};
    for (const std::string& bad : bad_margins) {
      std::string path = work + "/bad.setup";
      cli::write_text(path, setup_text + bad);
      std::string out = work + "/bad";
      cli::Result result = cli::run({"holdfix", "--design", design, "--setup", path, "--scandef", scandef, "--timing", links,
                                     "--out", out},
                                    work, "bad");
      CHECK_MSG(result.status == 2, "'" << bad.substr(0, bad.size() - 1) << "' exits " << result.status);
      CHECK_MSG(cli::contains(result.err, "bad.setup") && cli::contains(result.err, "setup"),
                "standard error: " << result.err);
      CHECK(!cli::fs::exists(out));
    }
  });
}
