// Hold-cell command
#include <algorithm>
#include <map>
#include <set>
#include <stdexcept>

#include "commands.h"
#include "planinput.h"
#include "report.h"
#include "session.h"
#include "timing.h"
#include "timing_model.h"
#include "util.h"

namespace clutha {

namespace {

struct ChainLink {
  int chain = 0;
  std::string from_inst, from_pin, to_inst, to_pin;  // PIN and the port name at a port end
  std::string after_latch;                           // into a latch: the flop that the latch feeds
  bool has[2] = {false, false};                      // fast, slow
};

struct Delay {
  double min = 0, max = 0;
};

// Delay of a buffer at a load, with the input slew taken as its own output slew
Delay buffer_delay(const LibCell& cell, const NewCell& names, double load, const std::string& where) {
  const LibPin* out = cell.pin(names.output);
  const TimingArc* arc = nullptr;
  if (out)
    for (const auto& candidate : out->arcs)
      if (candidate.related_pin == names.input && !candidate.cell_rise.empty() && !candidate.cell_fall.empty()) arc = &candidate;
  if (!arc) throw InputError(where + ":0: Liberty cell '" + cell.name + "' has no delay table from " + names.input + " to " + names.output);
  double slew = arc->cell_rise.slew.empty() ? 0 : arc->cell_rise.slew.front();
  for (int i = 0; i < 4; ++i) {
    if (arc->rise_transition.empty() || arc->fall_transition.empty()) break;
    slew = 0.5 * (arc->rise_transition.lookup(slew, load) + arc->fall_transition.lookup(slew, load));
  }
  double rise = arc->cell_rise.lookup(slew, load);
  double fall = arc->cell_fall.lookup(slew, load);
  return {std::min(rise, fall), std::max(rise, fall)};
}

}  // namespace

int command_holdfix(const Options& options) {
  auto session = load_session(options.design, options.setup);
  ScanDef scandef = load_scandef(options.scandef, session->design);
  TimingView timing = read_timing(options.timing, true);
  const Design& design = session->design;
  const Setup& setup = session->setup;
  require_trace(*session, scandef);

  // Collect the chain links, keyed by receiving pin
  std::vector<ChainLink> links;
  std::map<std::string, int> link_of;
  auto is_latch = [&](const std::string& name) {
    int inst = design.find_instance(name);
    return inst >= 0 && session->models[design.instances[inst].master].sequential.latch;
  };
  for (size_t c = 0; c < scandef.chains.size(); ++c) {
    std::string from_inst = "PIN", from_pin = scandef.chains[c][0].start.name;
    auto add = [&](const std::string& to_inst, const std::string& to_pin) {
      ChainLink link;
      link.chain = static_cast<int>(c);
      link.from_inst = from_inst;
      link.from_pin = from_pin;
      link.to_inst = to_inst;
      link.to_pin = to_pin;
      link_of[to_inst + " " + to_pin] = static_cast<int>(links.size());
      links.push_back(link);
    };
    for (size_t s = 0; s < scandef.chains[c].size(); ++s) {
      const ScanSegment& segment = scandef.chains[c][s];
      if (s > 0 && !segment.start.port && is_latch(segment.start.name)) {
        add(segment.start.name, scandef.chains[c][s - 1].stop.pin);
        if (!segment.items.empty()) links.back().after_latch = segment.items.front().inst;
        from_inst = segment.start.name;
        from_pin = segment.start.pin;
      }
      for (const auto& item : segment.items) {
        add(item.inst, item.in_pin);
        from_inst = item.inst;
        from_pin = item.out_pin;
      }
    }
    add("PIN", scandef.chains[c].back().stop.name);
  }

  // Attach the slacks of both corners
  std::vector<LinkSlack> slacks(links.size());
  for (const auto& record : timing.links) {
    auto found = link_of.find(record.to_inst + " " + record.to_pin);
    if (found == link_of.end())
      fail_at(timing.path, record.line, "link into " + record.to_inst + " " + record.to_pin + " is not a chain link of the SCANDEF");
    ChainLink& link = links[found->second];
    if (record.from_inst != link.from_inst || record.from_pin != link.from_pin)
      fail_at(timing.path, record.line, "link into " + record.to_inst + " " + record.to_pin + " comes from " + record.from_inst + " " +
                                            record.from_pin + ", but the SCANDEF has " + link.from_inst + " " + link.from_pin);
    int side = record.corner == timing.fast ? 0 : 1;
    if (link.has[side]) fail_at(timing.path, record.line, "second link record for this link at corner '" + timing.corners[record.corner].name + "'");
    link.has[side] = true;
    LinkSlack& slack = slacks[found->second];
    (side == 0 ? slack.hold_fast : slack.hold_slow) = record.hold_slack;
    (side == 0 ? slack.setup_fast : slack.setup_slow) = record.setup_slack;
  }
  for (size_t i = 0; i < links.size(); ++i) {
    const ChainLink& link = links[i];
    for (int side = 0; side < 2; ++side)
      if (!link.has[side])
        fail_at(timing.path, timing.last_line, "no link record into " + link.to_inst + " " + link.to_pin + " at corner '" +
                                                   timing.corners[side == 0 ? timing.fast : timing.slow].name + "'");
    LinkSlack& slack = slacks[i];
    slack.to_inst = link.to_inst;
    slack.to_pin = link.to_pin;
    int to = link.to_inst == "PIN" ? -1 : design.find_instance(link.to_inst);
    int from = link.from_inst == "PIN" ? -1 : design.find_instance(link.from_inst);
    slack.receiver_dont_touch = to >= 0 && design.instances[to].dont_touch;
    slack.port_link = link.from_inst == "PIN" || link.to_inst == "PIN";

    // A latch at a crossing between flops of one edge closes on the launcher's own edge, so the link into it is an
    // ordinary zero-cycle hold check. Every other latch link has half a period by construction.
    auto latch = [&](int inst) { return inst >= 0 && session->models[design.instances[inst].master].sequential.latch; };
    auto edge_of = [&](int inst) {
      int flop = inst >= 0 ? session->classes.flop_of[inst] : -1;
      return flop >= 0 ? static_cast<int>(session->classes.flops[flop].edge) : -1;
    };
    int launch_edge = edge_of(from), receive_edge = link.after_latch.empty() ? -1 : edge_of(design.find_instance(link.after_latch));
    bool same_edge = launch_edge >= 0 && launch_edge == receive_edge;
    slack.latch_link = latch(from) || (latch(to) && !same_edge);
  }

  // Load each delay cell with the pin that it drives and one row of wire
  std::vector<int> element_instances;
  for (const auto& chain : scandef.chains)
    for (const auto& segment : chain)
      for (const auto& item : segment.items) element_instances.push_back(design.find_instance(item.inst));
  PlanContext context = build_plan_input(design, setup, session->classes, element_instances);
  int scan_master = common_element_master(*session, context);
  const double row_um = static_cast<double>(context.row_height) / static_cast<double>(design.dbu);
  const std::vector<std::string> masters = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_buf_1"};
  struct CornerCells {
    const TimingView::Corner* corner = nullptr;
    double wire = 0;                  // pF
    std::vector<const LibCell*> lib;  // per delay cell
    std::vector<double> input;        // input pin capacitance per delay cell, pF
  };
  CornerCells sides[2];
  std::map<std::string, NewCell> cell_pins;
  for (int side = 0; side < 2; ++side) {
    CornerCells& here = sides[side];
    here.corner = &timing.corners[side == 0 ? timing.fast : timing.slow];
    if (!here.corner->has_wire) fail_at(timing.path, here.corner->line, "corner '" + here.corner->name + "' has no wire record");
    here.wire = here.corner->cap_per_um * row_um * 1e-3;
    for (const auto& name : masters) {
      NewCell pins = buffer_cell(*here.corner->liberty, name, design);
      const LibCell* lib = here.corner->liberty->cell(name);
      const LibPin* input = lib->pin(pins.input);
      here.lib.push_back(lib);
      here.input.push_back(input ? input->capacitance : 0.0);
      if (side == 0) cell_pins[name] = pins;
    }
  }

  // Capacitance of a receiving pin at one corner; a port adds none
  auto pin_load = [&](int side, const std::string& inst, const std::string& pin) {
    if (inst == "PIN") return 0.0;
    const Master& master = design.master_of(design.find_instance(inst));
    const LibCell* cell = sides[side].corner->liberty->cell(master.name);
    const LibPin* lib_pin = cell ? cell->pin(pin) : nullptr;
    if (!lib_pin)
      fail_at(timing.path, sides[side].corner->line, "corner '" + sides[side].corner->name + "' has no Liberty pin " + master.name + "/" + pin);
    return lib_pin->capacitance;
  };
  std::map<std::pair<int, double>, Delay> delay_cache[2];
  auto delay_at = [&](int side, int cell, double load) {
    auto key = std::make_pair(cell, load);
    auto found = delay_cache[side].find(key);
    if (found != delay_cache[side].end()) return found->second;
    Delay delay = buffer_delay(*sides[side].lib[cell], cell_pins[masters[cell]], load, timing.path);
    delay_cache[side][key] = delay;
    return delay;
  };
  auto stage = [&](int cell, int next, int link) {
    StageDelay result;
    for (int side = 0; side < 2; ++side) {
      double load = sides[side].wire + (next >= 0 ? sides[side].input[next] : pin_load(side, links[link].to_inst, links[link].to_pin));
      Delay delay = delay_at(side, cell, load);
      (side == 0 ? result.fast_min : result.slow_min) = delay.min;
      (side == 0 ? result.fast_max : result.slow_max) = delay.max;
    }
    return result;
  };

  // List each cell as the last of a string into the common scan pin
  std::vector<DelayCell> cells;
  for (size_t c = 0; c < masters.size(); ++c) {
    DelayCell cell;
    cell.master = masters[c];
    cell.area = sides[0].lib[c]->area;
    for (int side = 0; side < 2; ++side) {
      double load = sides[side].wire;
      if (scan_master >= 0) {
        const Master& master = design.masters[scan_master];
        const LibCell* scan = sides[side].corner->liberty->cell(master.name);
        const LibPin* pin = scan ? scan->pin(master.pins[session->models[scan_master].sequential.scan_pin].name) : nullptr;
        if (pin) load += pin->capacitance;
      }
      Delay delay = delay_at(side, static_cast<int>(c), load);
      if (side == 0) {
        cell.delay_fast_min = delay.min;
        cell.delay_fast_max = delay.max;
      } else {
        cell.delay_slow_min = delay.min;
        cell.delay_slow_max = delay.max;
      }
    }
    cells.push_back(cell);
  }

  HoldOptions hold_options;
  hold_options.hold_margin = setup.hold_margin;
  hold_options.setup_margin = setup.setup_margin;
  hold_options.leave_port_links = setup.port_links_after_route;
  hold_options.stage = stage;
  HoldPlan plan = plan_hold_cells(slacks, cells, hold_options);

  // Check the plan
  std::set<int> seen;
  for (const auto& fix : plan.fixes) {
    if (fix.link < 0 || fix.link >= static_cast<int>(links.size()) || !seen.insert(fix.link).second)
      throw std::logic_error("hold plan: bad or repeated link " + std::to_string(fix.link));
    if (fix.cells.empty()) throw std::logic_error("hold plan: fix without cells");
    for (const auto& name : fix.cells)
      if (!cell_pins.count(name)) throw std::logic_error("hold plan: unknown delay cell " + name);
  }
  for (const auto& left : plan.left)
    if (left.link < 0 || left.link >= static_cast<int>(links.size())) throw std::logic_error("hold plan: bad link " + std::to_string(left.link));

  // Insert each fix at the receiving pin
  ChangeList changes(design, "holdfix");
  TextTable fixes({"chain", "from", "to", "hold_fast_ns", "setup_slow_ns", "cells"});
  int added = 0;
  double area = 0;
  std::map<std::string, int> by_master;
  size_t fixed = 0;
  for (const HoldFix& fix : plan.fixes) {
    const ChainLink& link = links[fix.link];
    bool port = link.to_inst == "PIN";
    std::string source = port ? changes.port_net(link.to_pin) : changes.net_of(link.to_inst, link.to_pin);
    if (source.empty()) throw std::logic_error("hold plan: receiving pin " + link.to_inst + " " + link.to_pin + " is unconnected");

    // Leave a link whose net must not change
    if (!changes.protection(source).empty()) {
      plan.left.push_back({fix.link, "dont_touch_net"});
      continue;
    }
    size_t k = fixed++;
    Rect box;
    std::string orient = "R0";
    if (port) {
      Point at = design.ports[design.find_port(link.to_pin)].position;
      box = {at.x, at.y, at.x, at.y};
    } else {
      const Instance& receiver = design.instances[design.find_instance(link.to_inst)];
      box = receiver.box;
      orient = receiver.orient;
    }
    size_t count = fix.cells.size();
    std::vector<std::string> names(count), nets(count);
    int64_t offset = 0;
    for (size_t j = 0; j < count; ++j) {
      const NewCell& cell = cell_pins[fix.cells[j]];
      names[j] = changes.unique_inst_name("clutha_hold_" + std::to_string(k) + "_" + std::to_string(j));
      Point at = beside(design, box, cell.width, offset, true);
      offset += cell.width;
      changes.add_inst(names[j], cell.master, {cell.input, cell.output}, at.x, at.y, orient);
      nets[j] = changes.unique_net_name(names[j] + "_out");
      changes.add_net(nets[j]);
      area += cell.area;
      by_master[cell.master]++;
      ++added;
    }
    if (port) {
      changes.connect_port(link.to_pin, nets[0]);
    } else {
      changes.disconnect(link.to_inst, link.to_pin);
      changes.connect(link.to_inst, link.to_pin, nets[0]);
    }
    for (size_t j = 0; j < count; ++j) {
      const NewCell& cell = cell_pins[fix.cells[j]];
      changes.connect(names[j], cell.output, nets[j]);
      changes.connect(names[j], cell.input, j + 1 == count ? source : nets[j + 1]);
    }
    std::string list;
    for (const auto& name : fix.cells) list += (list.empty() ? "" : " ") + name;
    const LinkSlack& slack = slacks[fix.link];
    fixes.add({std::to_string(link.chain), link.from_inst + " " + link.from_pin, link.to_inst + " " + link.to_pin,
               format_fixed(slack.hold_fast, 3), format_fixed(slack.setup_slow, 3), list});
  }

  TextTable left({"chain", "from", "to", "hold_fast_ns", "setup_slow_ns", "reason"});
  for (const auto& entry : plan.left) {
    const ChainLink& link = links[entry.link];
    const LinkSlack& slack = slacks[entry.link];
    left.add({std::to_string(link.chain), link.from_inst + " " + link.from_pin, link.to_inst + " " + link.to_pin,
              format_fixed(slack.hold_fast, 3), format_fixed(slack.setup_slow, 3), entry.reason});
  }
  int below = 0;
  for (const auto& slack : slacks)
    if (std::min(slack.hold_fast, slack.hold_slow) < setup.hold_margin) ++below;

  Report report;
  report.title("clutha holdfix report");
  TextTable overview({"item", "value"});
  overview.add({"design", design.name});
  overview.add({"fingerprint", design.fingerprint});
  overview.add({"hold margin (ns)", format_fixed(setup.hold_margin, 3)});
  overview.add({"setup margin (ns)", format_fixed(setup.setup_margin, 3)});
  overview.add({"port links", setup.port_links_after_route ? "left to the step after routing" : "planned"});
  overview.add({"chain links timed", std::to_string(links.size())});
  overview.add({"links below the margin", std::to_string(below)});
  overview.add({"links fixed", std::to_string(fixed)});
  overview.add({"hold paths left", std::to_string(plan.left.size())});
  overview.add({"hold cells added", std::to_string(added)});
  overview.add({"hold cell area (um2)", format_fixed(area, 2)});
  report.section("Summary");
  report.table(overview);
  TextTable delay({"cell", "fast_min_ns", "slow_max_ns", "area_um2"});
  for (const auto& cell : cells)
    delay.add({cell.master, format_fixed(cell.delay_fast_min * hold_options.early_derate, 4),
               format_fixed(cell.delay_slow_max * hold_options.late_derate, 4), format_fixed(cell.area, 2)});
  report.section("Delay cells");
  report.table(delay);
  report.section("Hold cells inserted");
  report.table(fixes);
  report.section("Hold paths left");
  report.table(left);

  std::string master_json = "{";
  for (const auto& [name, count] : by_master) master_json += (master_json.size() > 1 ? ", " : "") + json_string(name) + ": " + std::to_string(count);
  master_json += "}";
  Json summary;
  summary.add("command", "holdfix")
      .add("design", design.name)
      .add("fingerprint", design.fingerprint)
      .add("hold_margin", setup.hold_margin, 4)
      .add("setup_margin", setup.setup_margin, 4)
      .add("port_links", setup.port_links_after_route ? "after_route" : "plan")
      .add("links", links.size())
      .add("links_below_margin", below)
      .add("links_fixed", fixed)
      .add("hold_paths_left", plan.left.size())
      .add("hold_cells", added)
      .add("hold_cell_area_um2", area, 3)
      .add_raw("hold_cells_by_master", master_json)
      .add("changes", changes.records().size());
  write_outputs(options.out, {{"changes.txt", changes.text()}, {"holdfix.rpt", report.text()}, {"summary.json", summary.text()}});
  return 0;
}

}  // namespace clutha
