// Derated hold cells and the default setup margin
#include "holdfix_support.h"

using holdfix::Slack;

int main() {
  return check::run("cli_hold_derate", [] {
    std::string work = cli::work_dir("cli_hold_derate");
    std::string home = cli::flow_home();
    std::string design = cli::prepare_case("stitched.view", work);
    std::string scandef = cli::prepare_case("stitched.def", work);
    std::string setup = holdfix::setup_with_margin(cli::prepare_case("clutha.setup", work), work + "/margin.setup");
    CHECK_MSG(cli::line_number(cli::read_text(setup), "setup_margin") == 0, "the setup already has a setup_margin record");
    cli::View view = cli::load_view(design);
    std::vector<cli::DefChain> segments;
    std::string error;
    CHECK_MSG(cli::parse_scandef(cli::read_text(scandef), segments, error), "stitched.def: " << error);
    holdfix::Corners corners = holdfix::kit_corners(home);
    const std::string sd3 = "sg13g2_dlygate4sd3_1", flop = "sg13g2_sdfrbpq_1";
    const double margin = holdfix::kHoldMargin, setup_margin = holdfix::kDefaultSetupMargin;

    // One sd3 covers the first link's deficit only without the fast derate
    const Slack derated{-0.186, 5.0, 0.3, 5.0};
    // The second link has 2.46 ns of setup room at the slow corner
    const Slack tight{-0.93, 5.0, -0.60, 2.46};
    std::string links = work + "/derate.links";
    cli::write_text(links, holdfix::links_view(view, segments, home, {{"u_a.r1_reg SCD", derated}, {"u_b.f1_reg SCD", tight}}));

    check::section("what the Liberty delays allow");
    holdfix::StringDelay one = holdfix::string_delay(corners, {sd3}, flop, "SCD");
    std::cout << "   one " << sd3 << ": " << timing::number(one.fast.min) << " ns fast, "
              << timing::number(holdfix::kEarlyDerate * one.fast.min) << " ns derated, against a deficit of "
              << timing::number(margin - derated.hold_fast) << " ns" << std::endl;
    CHECK(one.fast.min >= margin - derated.hold_fast);
    CHECK(holdfix::kEarlyDerate * one.fast.min < margin - derated.hold_fast - holdfix::kLoadTolerance);

    holdfix::After four = holdfix::slacks_after(tight, holdfix::string_delay(corners, {sd3, sd3, sd3, sd3}, flop, "SCD"));
    holdfix::print_after("four " + sd3 + " on the tight link", four);
    // four sd3 leave less than the setup margin at the slow corner once derated by 1.05
    CHECK_MSG(four.setup_slow < setup_margin, "four sd3 leave " << four.setup_slow << " ns of slow setup slack");
    double ratio = holdfix::least_slow_per_fast(corners, flop, "SCD");
    double best_setup = tight.setup_slow - ratio * (margin - tight.hold_fast);
    std::cout << "   any string that closes the tight link at the fast corner leaves at most " << timing::number(best_setup)
              << " ns of slow setup slack (" << timing::number(ratio) << " ns slow per ns fast)" << std::endl;
    CHECK(best_setup < setup_margin);

    check::section("holdfix");
    holdfix::Run run = holdfix::run(design, setup, scandef, links, work, "holdfix");
    std::cout << cli::report_section(run.report, "Hold cells inserted") << cli::report_section(run.report, "Hold paths left");

    check::section("fast-corner delays derated by 0.95");
    std::string reason = holdfix::left_reason(run.report, "u_a.r1_reg", "SCD");
    CHECK_MSG(reason.empty(), "link into u_a.r1_reg left as " << reason);
    std::string source;
    std::vector<std::string> cells = holdfix::cells_before(run.after, "u_a.r1_reg", "SCD", source);
    std::cout << "   cells before u_a.r1_reg/SCD: " << holdfix::names(cells) << std::endl;
    CHECK_MSG(!cells.empty(), "no cell before u_a.r1_reg/SCD");
    if (!cells.empty()) {
      holdfix::After after = holdfix::slacks_after(derated, holdfix::string_delay(corners, cells, flop, "SCD"));
      holdfix::print_after("chosen string", after);
      CHECK_MSG(after.hold_fast >= margin - holdfix::kLoadTolerance, "derated fast hold " << after.hold_fast);
    }

    check::section("no string that leaves less than the setup margin");
    cells = holdfix::cells_before(run.after, "u_b.f1_reg", "SCD", source);
    std::cout << "   cells before u_b.f1_reg/SCD: " << holdfix::names(cells) << std::endl;
    CHECK_MSG(cells != std::vector<std::string>(4, sd3), "four sd3 inserted");
    CHECK_MSG(cells.empty(), "a string was inserted on the tight link");
    if (!cells.empty()) holdfix::print_after("inserted string", holdfix::slacks_after(tight, holdfix::string_delay(corners, cells, flop, "SCD")));
    reason = holdfix::left_reason(run.report, "u_b.f1_reg", "SCD");
    std::cout << "   reason: '" << reason << "'" << std::endl;
    CHECK_MSG(reason == "no_setup_room" || reason == "deficit_too_large", "tight link left as '" << reason << "'");
  });
}
