// Port links planned or left after routing
#include "holdfix_support.h"

using holdfix::Slack;

namespace {

struct Link {
  std::string label;
  std::string inst, pin;  // receiving end, PIN and the port name for a scan-out port
  bool port = false;      // starts at a scan-in port or ends at a scan-out port
  Slack slack;
};

// Value of a row in the report's summary table, empty when the row is missing
std::string summary_row(const std::string& report, const std::string& item) {
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Summary"))) {
    if (line.compare(0, item.size(), item) != 0 || line.size() <= item.size() || line[item.size()] != ' ') continue;
    std::string value = line.substr(item.size());
    value.erase(0, value.find_first_not_of(' '));
    value.erase(value.find_last_not_of(' ') + 1);
    return value;
  }
  return "";
}

// Rows of the report's hold paths left, without the header and its rule
int rows_left(const std::string& report) {
  int rows = 0;
  for (const std::string& line : cli::split_lines(cli::report_section(report, "Hold paths left"))) {
    std::vector<std::string> row = cli::fields(line);
    if (row.empty() || row[0] == "chain" || row[0].find_first_not_of('-') == std::string::npos) continue;
    ++rows;
  }
  return rows;
}

std::string net_into(const cli::View& view, const Link& link) {
  if (link.inst != "PIN") return view.net_of(link.inst, link.pin);
  return view.ports.count(link.pin) ? view.ports.at(link.pin).net : "";
}

}  // namespace

int main() {
  return check::run("cli_hold_port_links", [] {
    std::string work = cli::work_dir("cli_hold_port_links");
    std::string home = cli::flow_home();
    std::string design = cli::prepare_case("stitched.view", work);
    std::string scandef = cli::prepare_case("stitched.def", work);
    std::string base = cli::prepare_case("clutha.setup", work);
    CHECK_MSG(!cli::contains(cli::read_text(base), "port_links"), "clutha.setup already has a port_links record");
    std::string setup = holdfix::setup_with_margin(base, work + "/margin.setup");
    std::string setup_text = cli::read_text(setup);
    cli::View view = cli::load_view(design);
    std::vector<cli::DefChain> segments;
    std::string error;
    CHECK_MSG(cli::parse_scandef(cli::read_text(scandef), segments, error), "stitched.def: " << error);

    // Plant a deficit on a scan-in link, a scan-out link, a flop link and a link into a same-edge latch
    const std::vector<Link> short_links = {{"scan-in link", "u_a.f0_reg", "SCD", true, {-0.40, 5.0, -0.60, 5.0}},
                                           {"scan-out link", "PIN", "scan_out[1]", true, {-0.10, 5.0, -0.12, 5.0}},
                                           {"flop link", "u_a.r1_reg", "SCD", false, {-0.30, 5.0, -0.35, 5.0}},
                                           {"latch link", "clutha_lockup_0_1", "D", false, {-0.064, 5.0, 0.2, 5.0}}};
    std::map<std::string, Slack> slacks;
    for (const Link& link : short_links) slacks[link.inst + " " + link.pin] = link.slack;

    // The other port links keep ample slack and must not be listed
    const std::vector<Link> ample_links = {{"scan-in link with room", "u_b.f0_reg", "SCD", true, Slack{}},
                                           {"scan-out link with room", "PIN", "scan_out[0]", true, Slack{}}};
    std::vector<std::vector<std::string>> chain_links = timing::chain_links(segments);
    std::set<std::string> keys;
    for (const auto& link : chain_links) keys.insert(link[2] + " " + link[3]);
    for (const std::vector<Link>* list : {&short_links, &ample_links})
      for (const Link& link : *list) CHECK_MSG(keys.count(link.inst + " " + link.pin), link.label << " is not a chain link");
    CHECK_EQ(chain_links.size(), size_t(13));
    CHECK_EQ(view.master_of("clutha_lockup_0_1"), std::string("sg13g2_dllrq_1"));
    std::string links = work + "/port.links";
    cli::write_text(links, holdfix::links_view(view, segments, home, slacks));

    check::section("no port_links record");
    holdfix::Run plain = holdfix::run(design, setup, scandef, links, work, "plain");
    std::cout << cli::report_section(plain.report, "Hold cells inserted") << cli::report_section(plain.report, "Hold paths left");
    std::map<std::string, std::vector<std::string>> planned;
    int planned_cells = 0, port_cells = 0;
    for (const Link& link : short_links) {
      std::string reason = holdfix::left_reason(plain.report, link.inst, link.pin);
      CHECK_MSG(reason.empty(), link.label << " left as " << reason);
      std::string source;
      std::vector<std::string> cells = holdfix::cells_before(plain.after, link.inst, link.pin, source);
      std::cout << "   " << link.label << ": " << holdfix::names(cells) << std::endl;
      CHECK_MSG(!cells.empty(), "no cell on the " << link.label);
      planned[link.label] = cells;
      planned_cells += cells.size();
      if (link.port) port_cells += cells.size();
    }
    std::string source;
    holdfix::cells_before(plain.after, "u_a.f0_reg", "SCD", source);
    CHECK_EQ(source, std::string("scan_in[0]"));
    holdfix::cells_before(plain.after, "PIN", "scan_out[1]", source);
    CHECK_EQ(source, view.net_of("u_b.r2_reg", "Q"));
    CHECK_EQ(summary_row(plain.report, "port links"), std::string("planned"));
    CHECK_EQ(cli::summary_value(plain.summary, "port_links"), std::string("plan"));
    CHECK_EQ(cli::summary_value(plain.summary, "links_below_margin"), std::string("4"));
    CHECK_EQ(cli::summary_value(plain.summary, "links_fixed"), std::string("4"));
    CHECK_EQ(cli::summary_value(plain.summary, "hold_paths_left"), std::string("0"));
    CHECK_EQ(cli::summary_value(plain.summary, "hold_cells"), std::to_string(planned_cells));

    check::section("port_links plan");
    std::string plan_setup = holdfix::setup_with_margin(base, work + "/plan.setup", "port_links plan\n");
    holdfix::Run plan = holdfix::run(design, plan_setup, scandef, links, work, "plan");
    CHECK_MSG(cli::read_text(plan.out + "/changes.txt") == cli::read_text(plain.out + "/changes.txt"),
              "the change list differs from the one without the record");
    CHECK_EQ(summary_row(plan.report, "port links"), std::string("planned"));
    CHECK_EQ(cli::summary_value(plan.summary, "port_links"), std::string("plan"));
    CHECK_EQ(cli::summary_value(plan.summary, "hold_paths_left"), std::string("0"));

    check::section("port_links after_route");
    std::string late_setup = holdfix::setup_with_margin(base, work + "/after_route.setup", "port_links after_route\n");
    holdfix::Run late = holdfix::run(design, late_setup, scandef, links, work, "after_route");
    std::cout << cli::report_section(late.report, "Hold cells inserted") << cli::report_section(late.report, "Hold paths left");
    for (const Link& link : short_links) {
      std::string reason = holdfix::left_reason(late.report, link.inst, link.pin);
      std::vector<std::string> cells = holdfix::cells_before(late.after, link.inst, link.pin, source);
      std::cout << "   " << link.label << ": " << holdfix::names(cells) << (reason.empty() ? "" : ", " + reason) << std::endl;
      if (link.port) {
        CHECK_MSG(cells.empty(), link.label << " gets " << holdfix::names(cells));
        CHECK_EQ(net_into(late.after, link), net_into(view, link));
        CHECK_EQ(reason, std::string("port_link_after_route"));
      } else {
        CHECK_MSG(reason.empty(), link.label << " left as " << reason);
        CHECK_MSG(cells == planned[link.label],
                  link.label << " gets " << holdfix::names(cells) << ", without the record " << holdfix::names(planned[link.label]));
      }
    }
    for (const Link& link : ample_links) {
      std::string reason = holdfix::left_reason(late.report, link.inst, link.pin);
      CHECK_MSG(reason.empty(), link.label << " listed as " << reason);
    }
    CHECK_EQ(rows_left(late.report), 2);
    CHECK_EQ(summary_row(late.report, "port links"), std::string("left to the step after routing"));
    CHECK_EQ(cli::summary_value(late.summary, "port_links"), std::string("after_route"));
    CHECK_EQ(cli::summary_value(late.summary, "links_below_margin"), std::string("4"));
    CHECK_EQ(cli::summary_value(late.summary, "links_fixed"), std::string("2"));
    CHECK_EQ(cli::summary_value(late.summary, "hold_paths_left"), std::string("2"));
    CHECK_EQ(cli::summary_value(late.summary, "hold_cells"), std::to_string(planned_cells - port_cells));

    // Trace the design with the change applied, to show that the chains still shift
    std::string fixed = work + "/after_route.view";
    cli::write_text(fixed, cli::write_view(late.after));
    cli::Result trace = cli::run({"trace", "--design", fixed, "--setup", late_setup, "--scandef", scandef, "--out", work + "/trace"},
                                 work, "trace");
    CHECK_EQ(trace.status, 0);
    if (trace.status != 0) std::cout << cli::read_text(work + "/trace/trace.rpt") << std::endl;

    check::section("bad and repeated port_links records");
    const int next_line = static_cast<int>(cli::split_lines(setup_text).size()) + 1;
    struct Bad {
      std::string records;
      int line;  // the line that the message must name
    };
    const std::vector<Bad> bad_records = {{"port_links later\n", next_line},
                                          {"port_links after-route\n", next_line},
                                          {"port_links\n", next_line},
                                          {"port_links plan after_route\n", next_line},
                                          {"port_links plan\nport_links plan\n", next_line + 1},
                                          {"port_links after_route\nport_links plan\n", next_line + 1}};
    for (const Bad& bad : bad_records) {
      std::string shown = bad.records.substr(0, bad.records.size() - 1);
      for (char& c : shown)
        if (c == '\n') c = '|';
      std::string path = work + "/bad.setup";
      cli::write_text(path, setup_text + bad.records);
      std::string out = work + "/bad";
      cli::Result result = cli::run({"holdfix", "--design", design, "--setup", path, "--scandef", scandef, "--timing", links,
                                     "--out", out},
                                    work, "bad");
      std::string first = result.err.substr(0, result.err.find('\n'));
      std::cout << "   '" << shown << "': " << first << std::endl;
      CHECK_MSG(result.status == 2, "'" << shown << "' exits " << result.status);
      CHECK_MSG(cli::contains(result.err, "bad.setup:" + std::to_string(bad.line)),
                "'" << shown << "': standard error does not name bad.setup:" << bad.line << ": " << result.err);
      CHECK_MSG(!cli::fs::exists(out + "/changes.txt"), "'" << shown << "' wrote a change list");
      CHECK_MSG(!cli::fs::exists(out), "'" << shown << "' created the --out folder");
      std::error_code ignored;
      cli::fs::remove_all(out, ignored);
    }

    // Check that trace, which reads the same setup, refuses a bad value too
    std::string path = work + "/bad_trace.setup";
    cli::write_text(path, setup_text + "port_links later\n");
    cli::Result refused = cli::run({"trace", "--design", design, "--setup", path, "--scandef", scandef, "--out", work + "/bad_trace"},
                                   work, "bad_trace");
    CHECK_EQ(refused.status, 2);
    CHECK_MSG(cli::contains(refused.err, "bad_trace.setup:" + std::to_string(next_line)), "standard error: " << refused.err);
    CHECK(!cli::fs::exists(work + "/bad_trace"));
  });
}
