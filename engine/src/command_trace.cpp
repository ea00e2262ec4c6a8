// Trace command
#include <iostream>

#include "commands.h"
#include "report.h"
#include "session.h"
#include "util.h"

namespace clutha {

int command_trace(const Options& options) {
  auto session = load_session(options.design, options.setup);
  ScanDef scandef = load_scandef(options.scandef, session->design, true);
  const Design& design = session->design;
  const Setup& setup = session->setup;
  const Classification& classes = session->classes;
  TraceResult result = trace_design(design, session->models, *session->constants, *session->functional, setup, classes, scandef);

  Report report;
  report.title("clutha trace report");
  int traced = 0;
  for (const auto& chain : result.chains)
    if (chain.matches) ++traced;
  TextTable overview({"item", "value"});
  overview.add({"design", design.name});
  overview.add({"fingerprint", design.fingerprint});
  overview.add({"result", result.ok ? "PASS" : "FAIL"});
  overview.add({"chains", std::to_string(setup.chains)});
  overview.add({"chains traced and matching", std::to_string(traced)});
  overview.add({"scan elements (F)", std::to_string(result.flops)});
  overview.add({"scan elements in no chain", std::to_string(result.unchained.size())});
  overview.add({"longest chain", std::to_string(result.longest)});
  overview.add({"balance limit ceil(F/N)+1", std::to_string(result.limit)});
  overview.add({"balance", result.balanced ? "PASS" : "FAIL"});
  report.section("Summary");
  report.table(overview);

  TextTable chains({"chain", "scan-in", "scan-out", "flops", "latches", "status"});
  TextTable breaks({"chain", "last good", "pin", "reason"});
  std::vector<long long> lengths;
  for (const auto& chain : result.chains) {
    const std::string in = design.ports[setup.scan_in_ports[chain.port_pair]].name;
    const std::string out = design.ports[setup.scan_out_ports[chain.port_pair]].name;
    chains.add({std::to_string(chain.port_pair), in, out, std::to_string(chain.flops), std::to_string(chain.latches),
                chain.matches ? "ok" : (chain.traced ? "mismatch" : "break")});
    if (!chain.matches) breaks.add({std::to_string(chain.port_pair), chain.last_good, chain.pin, chain.reason});
    lengths.push_back(chain.flops);
  }
  report.section("Chains");
  report.table(chains);
  report.section("Breaks and mismatches");
  report.table(breaks);

  TextTable problems({"problem"});
  for (const auto& problem : result.problems) problems.add({problem});
  report.section("SCANDEF problems");
  report.table(problems);

  TextTable unchained({"scan element", "master"});
  for (int inst : result.unchained) unchained.add({design.instances[inst].name, design.master_of(inst).name});
  report.section("Scan elements in no chain");
  report.table(unchained);

  TextTable left({"flop", "blocking pin", "reason"});
  for (int f : classes.left_out) left.add({design.instances[classes.flops[f].inst].name, classes.flops[f].block_pin, classes.flops[f].reason});
  report.section("Flops left out by the classifier");
  report.table(left);

  std::string failure = result.ok ? "" : first_failure(design, setup, result);
  Json summary;
  summary.add("command", "trace")
      .add("design", design.name)
      .add("fingerprint", design.fingerprint)
      .add("pass", result.ok)
      .add("chains", setup.chains)
      .add("chains_ok", traced)
      .add("flops", result.flops)
      .add_raw("chain_lengths", Json::list(lengths))
      .add("longest", result.longest)
      .add("limit", result.limit)
      .add("balanced", result.balanced)
      .add("unchained", result.unchained.size())
      .add("left_out", classes.left_out.size())
      .add("first_failure", failure);
  write_outputs(options.out, {{"trace.rpt", report.text()}, {"summary.json", summary.text()}});
  if (!result.ok) std::cerr << "clutha trace: FAIL: " << failure << "\n";
  return result.ok ? 0 : 1;
}

}  // namespace clutha
