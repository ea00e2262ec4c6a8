// Hold cells sized at each corner
#include "holdfix_support.h"

using holdfix::Slack;

int main() {
  return check::run("cli_hold_corners", [] {
    std::string work = cli::work_dir("cli_hold_corners");
    std::string home = cli::flow_home();
    std::string design = cli::prepare_case("stitched.view", work);
    std::string scandef = cli::prepare_case("stitched.def", work);
    std::string setup = holdfix::setup_with_margin(cli::prepare_case("clutha.setup", work), work + "/margin.setup");
    cli::View view = cli::load_view(design);
    std::vector<cli::DefChain> segments;
    std::string error;
    CHECK_MSG(cli::parse_scandef(cli::read_text(scandef), segments, error), "stitched.def: " << error);
    holdfix::Corners corners = holdfix::kit_corners(home);
    const std::string sd3 = "sg13g2_dlygate4sd3_1", flop = "sg13g2_sdfrbpq_1";
    const double margin = holdfix::kHoldMargin;

    // The scan-in link misses hold by more at the slow corner, the flop link only at the slow corner
    const Slack scan_in{-0.40, 5.0, -1.08, 5.0};
    const Slack slow_only{-0.05, 5.0, -0.30, 5.0};
    std::string links = work + "/corners.links";
    cli::write_text(links, holdfix::links_view(view, segments, home, {{"u_a.f0_reg SCD", scan_in}, {"u_a.r1_reg SCD", slow_only}}));

    check::section("what the Liberty delays allow");
    holdfix::StringDelay four = holdfix::string_delay(corners, {sd3, sd3, sd3, sd3}, flop, "SCD");
    std::cout << "   four " << sd3 << ": " << timing::number(four.fast.min) << " ns fast, against "
              << timing::number(margin - scan_in.hold_slow) << " ns of slow-corner deficit" << std::endl;
    // sizing the slow deficit with fast delays finds no string of four, which is the fault
    CHECK(four.fast.min < margin - scan_in.hold_slow);
    holdfix::After three = holdfix::slacks_after(scan_in, holdfix::string_delay(corners, {sd3, sd3, sd3}, flop, "SCD"));
    holdfix::print_after("three " + sd3 + " on the scan-in link", three);
    CHECK(three.hold_fast >= margin && three.hold_slow >= margin);
    holdfix::After one = holdfix::slacks_after(slow_only, holdfix::string_delay(corners, {sd3}, flop, "SCD"));
    holdfix::print_after("one " + sd3 + " on the flop link", one);
    CHECK(one.hold_fast >= margin && one.hold_slow >= margin);
    // every string of less area than one sd3 stays short at the slow corner
    for (const std::vector<std::string>& cheaper : std::vector<std::vector<std::string>>{
             {"sg13g2_dlygate4sd1_1"}, {"sg13g2_dlygate4sd2_1"}, {"sg13g2_buf_1"}, {"sg13g2_buf_1", "sg13g2_buf_1"}}) {
      CHECK(holdfix::area(cheaper) < holdfix::area({sd3}));
      holdfix::After short_of = holdfix::slacks_after(slow_only, holdfix::string_delay(corners, cheaper, flop, "SCD"));
      CHECK_MSG(short_of.hold_slow < margin, holdfix::names(cheaper) << " leaves " << short_of.hold_slow << " ns at the slow corner");
    }

    check::section("holdfix");
    holdfix::Run run = holdfix::run(design, setup, scandef, links, work, "holdfix");
    std::cout << cli::report_section(run.report, "Hold cells inserted") << cli::report_section(run.report, "Hold paths left");

    check::section("scan-in link closed with three sd3 or fewer");
    std::string reason = holdfix::left_reason(run.report, "u_a.f0_reg", "SCD");
    CHECK_MSG(reason.empty(), "scan-in link left as " << reason);
    std::string source;
    std::vector<std::string> cells = holdfix::cells_before(run.after, "u_a.f0_reg", "SCD", source);
    std::cout << "   cells before u_a.f0_reg/SCD: " << holdfix::names(cells) << std::endl;
    CHECK_MSG(!cells.empty(), "no cell on the scan-in link");
    CHECK_EQ(source, std::string("scan_in[0]"));
    CHECK_MSG(cells.size() <= 3, cells.size() << " cells");
    CHECK_MSG(holdfix::area(cells) <= 3 * holdfix::area({sd3}) + 1e-6, "area " << holdfix::area(cells) << " um2");
    if (!cells.empty()) {
      holdfix::After after = holdfix::slacks_after(scan_in, holdfix::string_delay(corners, cells, flop, "SCD"));
      holdfix::print_after("chosen string", after);
      CHECK(after.hold_fast >= margin - holdfix::kLoadTolerance);
      CHECK(after.hold_slow >= margin - holdfix::kLoadTolerance);
      CHECK(after.setup_fast >= holdfix::kDefaultSetupMargin && after.setup_slow >= holdfix::kDefaultSetupMargin);
    }

    check::section("flop link closed by the slow corner's own deficit");
    reason = holdfix::left_reason(run.report, "u_a.r1_reg", "SCD");
    CHECK_MSG(reason.empty(), "flop link left as " << reason);
    cells = holdfix::cells_before(run.after, "u_a.r1_reg", "SCD", source);
    std::cout << "   cells before u_a.r1_reg/SCD: " << holdfix::names(cells) << std::endl;
    CHECK(cells == std::vector<std::string>{sd3});
    CHECK_EQ(source, std::string("q_a_r0"));

    check::section("summary");
    CHECK_EQ(cli::summary_value(run.summary, "links_below_margin"), std::string("2"));
    CHECK_EQ(cli::summary_value(run.summary, "links_fixed"), std::string("2"));
    CHECK_EQ(cli::summary_value(run.summary, "hold_paths_left"), std::string("0"));
  });
}
