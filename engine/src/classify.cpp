// Flop classification and clock tracing
#include "classify.h"

#include <algorithm>
#include <map>
#include <set>

#include "util.h"

namespace clutha {

std::string edge_name(Edge edge) { return edge == Edge::Rise ? "rise" : "fall"; }

namespace {

// Single driver of a net, or an explanation
bool net_driver(const Design& design, int net, PinRef& driver, std::string& problem) {
  int count = 0;
  for (const auto& ref : design.nets[net].pins) {
    if (!design.is_driver(ref)) continue;
    driver = ref;
    ++count;
  }
  if (count == 1) return true;
  problem = count == 0 ? "net '" + design.nets[net].name + "' has no driver"
                       : "net '" + design.nets[net].name + "' has " + std::to_string(count) + " drivers";
  return false;
}

// Input pin that a cell output copies under the constants, or -1
int passing_input(const Design& design, const Constants& constants, int inst, const OutputModel& output, Sense& sense,
                  int flip_pin = -1) {
  const Master& master = design.master_of(inst);
  for (size_t p = 0; p < master.pins.size(); ++p) {
    if (master.pins[p].direction == Direction::Output || static_cast<int>(p) == flip_pin) continue;
    Sense found = sensitised(constants, inst, output, static_cast<int>(p), flip_pin);
    if (found != Sense::None) {
      sense = found;
      return static_cast<int>(p);
    }
  }
  return -1;
}

// Name of the functional clock behind a mux input: a port, or the net where single-input cells end
std::string functional_root(const Design& design, const std::vector<CellModel>& models, int net, bool& gated) {
  gated = false;
  std::set<int> seen;
  while (net >= 0 && seen.insert(net).second) {
    PinRef driver;
    std::string problem;
    if (!net_driver(design, net, driver, problem)) return design.nets[net].name;
    if (driver.inst < 0) return design.ports[driver.pin].name;
    const CellModel& model = models[design.instances[driver.inst].master];
    int next_pin = -1;
    if (model.gate.present && driver.pin == model.gate.out_pin) {
      next_pin = model.gate.clock_pin;
      gated = true;
    } else if (const OutputModel* out = model.output(driver.pin)) {
      if (!out->sequential && out->function.pins.size() == 1 && out->function.pins[0] >= 0) next_pin = out->function.pins[0];
    }
    if (next_pin < 0) return design.nets[net].name;
    net = design.instances[driver.inst].nets[next_pin];
  }
  return net >= 0 ? design.nets[net].name : std::string("-");
}

}  // namespace

ClockTrace trace_clock(const Design& design, const std::vector<CellModel>& models, const Constants& constants,
                       const Constants& functional, int test_clock_port, int inst, int clock_pin) {
  ClockTrace trace;
  std::string pin_name = design.instances[inst].name + "/" + design.master_of(inst).pins[clock_pin].name;
  int net = design.instances[inst].nets[clock_pin];
  int mux_other_net = -1;
  std::set<int> seen;
  for (;;) {
    if (net < 0) {
      trace.block_pin = pin_name;
      trace.reason = "clock pin is unconnected";
      return trace;
    }
    if (!seen.insert(net).second) {
      trace.block_pin = pin_name;
      trace.reason = "clock path loops through net '" + design.nets[net].name + "'";
      return trace;
    }
    Logic value = constants.net(net);
    if (value != LX) {
      trace.block_pin = pin_name;
      trace.reason = "clock net '" + design.nets[net].name + "' is held at " + logic_name(value) + " in shift mode";
      return trace;
    }
    if (trace.mux_inst < 0) {
      trace.nets.push_back(net);
      trace.net_inversions.push_back(trace.inversions);
    }
    PinRef driver;
    std::string problem;
    if (!net_driver(design, net, driver, problem)) {
      trace.block_pin = pin_name;
      trace.reason = "clock " + problem;
      return trace;
    }

    // Stop at a port
    if (driver.inst < 0) {
      if (driver.pin != test_clock_port) {
        trace.block_pin = pin_name;
        trace.reason = "clock comes from port '" + design.ports[driver.pin].name + "', not from the test clock";
        return trace;
      }
      trace.ok = true;
      if (trace.mux_inst >= 0) trace.domain = functional_root(design, models, mux_other_net, trace.gated_name);
      else trace.domain = design.nets[net].name;
      return trace;
    }

    const Instance& cell = design.instances[driver.inst];
    const CellModel& model = models[cell.master];
    const Master& master = design.masters[cell.master];
    std::string cell_text = "'" + cell.name + "' (" + master.name + ")";
    trace.cells.push_back(driver.inst);

    // Pass an integrated clock gate whose enable or test pin is 1
    if (model.gate.present && driver.pin == model.gate.out_pin) {
      bool enable_open = model.gate.enable_pin >= 0 && constants.pin(driver.inst, model.gate.enable_pin) == L1;
      bool test_open = model.gate.test_pin >= 0 && constants.pin(driver.inst, model.gate.test_pin) == L1;
      if (!enable_open && !test_open) {
        int blocking = model.gate.test_pin >= 0 ? model.gate.test_pin : model.gate.enable_pin;
        trace.block_pin = cell.name + "/" + (blocking >= 0 ? master.pins[blocking].name : std::string("?"));
        trace.reason = model.gate.test_pin < 0
                           ? "clock gate " + cell_text + " has no test enable and its enable is not 1 in shift mode"
                           : "clock gate " + cell_text + " is not held open: neither enable nor test enable is 1 in shift mode";
        return trace;
      }
      if (model.gate.clock_pin < 0) {
        trace.block_pin = cell.name;
        trace.reason = "clock gate " + cell_text + " has no clock_gate_clock_pin";
        return trace;
      }
      pin_name = cell.name + "/" + master.pins[model.gate.clock_pin].name;
      net = cell.nets[model.gate.clock_pin];
      continue;
    }

    const OutputModel* out = model.output(driver.pin);
    if (!out) {
      trace.block_pin = cell.name + "/" + master.pins[driver.pin].name;
      trace.reason = "clock is driven by " + cell_text + ", whose output has no Liberty function";
      return trace;
    }
    if (out->sequential) {
      trace.block_pin = cell.name + "/" + master.pins[driver.pin].name;
      trace.reason = "clock is generated by sequential cell " + cell_text + ", not taken from the test clock";
      return trace;
    }

    // Find the input that a combinational cell passes
    Sense sense = Sense::None;
    int input = passing_input(design, constants, driver.inst, *out, sense);
    if (input < 0) {
      std::string unheld;
      for (size_t p = 0; p < master.pins.size(); ++p)
        if (master.pins[p].direction != Direction::Output && constants.pin(driver.inst, static_cast<int>(p)) == LX)
          unheld += (unheld.empty() ? "" : ", ") + master.pins[p].name;
      trace.block_pin = cell.name + "/" + master.pins[driver.pin].name;
      trace.reason = "clock does not pass " + cell_text + " in shift mode" + (unheld.empty() ? "" : " (inputs not held: " + unheld + ")");
      return trace;
    }

    // Note the first cell where functional mode takes another input
    if (trace.mux_inst < 0) {
      Sense functional_sense = Sense::None;
      int taken = passing_input(design, functional, driver.inst, *out, functional_sense);
      int other = taken == input ? -1 : taken;

      // Where the register leaves this cell's inputs unknown in functional mode, fall back on flipping a held pin
      if (taken < 0) {
        for (size_t p = 0; p < master.pins.size() && other < 0; ++p) {
          int select = static_cast<int>(p);
          if (select == input || master.pins[p].direction == Direction::Output || constants.pin(driver.inst, select) == LX) continue;
          Sense other_sense = Sense::None;
          int flipped = passing_input(design, constants, driver.inst, *out, other_sense, select);
          if (flipped >= 0 && flipped != input) other = flipped;
        }
      }
      if (other >= 0) {
        trace.mux_inst = driver.inst;
        mux_other_net = cell.nets[other];
      }
    }
    if (sense == Sense::Negative) ++trace.inversions;
    pin_name = cell.name + "/" + master.pins[input].name;
    net = cell.nets[input];
  }
}

std::string async_problem(const Design& design, const std::vector<CellModel>& models, const Constants& constants, int inst,
                          std::string& block_pin) {
  const Master& master = design.master_of(inst);
  const SequentialModel& seq = models[design.instances[inst].master].sequential;
  for (int which = 0; which < 2; ++which) {
    const BoundExpr& expr = which == 0 ? seq.clear : seq.preset;
    if (expr.empty()) continue;
    Logic value = constants.evaluate(inst, expr);
    if (value == L0) continue;
    std::string pins;
    for (int pin : expr.pins) {
      if (pin < 0) continue;
      if (pins.empty()) block_pin = design.instances[inst].name + "/" + master.pins[pin].name;
      pins += (pins.empty() ? "" : ", ") + master.pins[pin].name + "=" + logic_name(constants.pin(inst, pin));
    }
    const char* what = which == 0 ? "reset" : "set";
    if (value == L1) return std::string(what) + " is asserted in shift mode (" + pins + ")";
    return std::string(what) + " is not held inactive in shift mode (" + pins + ")";
  }
  return std::string();
}

Classification classify(const Design& design, const std::vector<CellModel>& models, const Constants& constants,
                        const Constants& functional, const Setup& setup) {
  Classification result;
  result.flop_of.assign(design.instances.size(), -1);
  std::map<int, bool> gated_name;
  for (size_t i = 0; i < design.instances.size(); ++i) {
    const Instance& inst = design.instances[i];
    const CellModel& model = models[inst.master];
    if (!model.sequential.present) continue;
    const SequentialModel& seq = model.sequential;
    FlopInfo info;
    info.inst = static_cast<int>(i);
    info.scan_cell = seq.scan;
    if (seq.latch) {
      info.kind = FlopKind::Latch;
      ++result.latches;
    } else if (inst.dont_touch) {
      info.kind = FlopKind::DontTouch;
      ++result.dont_touch;
    } else if (setup.register_member[i]) {
      info.kind = FlopKind::Register;
      ++result.register_members;
    } else if (!seq.scan) {
      info.kind = FlopKind::NonScan;
      ++result.non_scan;
    } else {
      // Prove that the scan cell shifts
      info.kind = FlopKind::LeftOut;
      const Master& master = design.masters[inst.master];
      if (seq.clock_pin < 0) {
        info.block_pin = inst.name;
        info.reason = seq.clock_problem;
      } else if (seq.enable_level != L1) {
        info.block_pin = inst.name + "/" + master.pins[seq.enable_pin].name;
        info.reason = "scan enable is active low";
      } else if (seq.q_pin < 0) {
        info.block_pin = inst.name;
        info.reason = "no non-inverting flop output";
      } else {
        ClockTrace trace =
            trace_clock(design, models, constants, functional, setup.test_clock_port, static_cast<int>(i), seq.clock_pin);
        std::string block;
        std::string async = async_problem(design, models, constants, static_cast<int>(i), block);
        if (!trace.ok) {
          info.block_pin = trace.block_pin;
          info.reason = trace.reason;
        } else if (!async.empty()) {
          info.block_pin = block;
          info.reason = async;
        } else if (inst.nets[seq.q_pin] >= 0 && design.nets[inst.nets[seq.q_pin]].dont_touch) {
          // A chain link rides on the output net, so a dont-touch output cannot drive one
          info.block_pin = inst.name + "/" + master.pins[seq.q_pin].name;
          info.reason = "output net is dont-touch";
        } else {
          info.kind = FlopKind::ScanElement;
          info.domain = trace.domain;
          info.root = trace.mux_inst;
          info.edge = ((trace.inversions + (seq.clock_inverted ? 1 : 0)) % 2) ? Edge::Fall : Edge::Rise;
          result.root_domains[trace.mux_inst] = trace.domain;
          gated_name[trace.mux_inst] = trace.gated_name;
        }
      }
    }
    result.flop_of[i] = static_cast<int>(result.flops.size());
    result.flops.push_back(std::move(info));
  }
  for (size_t f = 0; f < result.flops.size(); ++f) {
    if (result.flops[f].kind == FlopKind::ScanElement) result.elements.push_back(static_cast<int>(f));
    if (result.flops[f].kind == FlopKind::LeftOut) result.left_out.push_back(static_cast<int>(f));
  }
  auto by_name = [&](int a, int b) { return design.instances[result.flops[a].inst].name < design.instances[result.flops[b].inst].name; };
  std::sort(result.elements.begin(), result.elements.end(), by_name);
  std::sort(result.left_out.begin(), result.left_out.end(), by_name);

  // Make names unique. Of the roots that share a name, the test clock or else the one mux that reaches it without a
  // clock gate keeps it, and every other mux appends its instance name.
  std::map<std::string, std::vector<int>> roots_of;
  for (const auto& [root, name] : result.root_domains) roots_of[name].push_back(root);
  for (const auto& [name, roots] : roots_of) {
    if (roots.size() < 2) continue;
    int keeper = -2;
    int ungated = 0;
    for (int root : roots) {
      if (root < 0) keeper = root;
      else if (!gated_name[root] && ++ungated == 1 && keeper != -1) keeper = root;
    }
    if (keeper >= 0 && ungated > 1) keeper = -2;
    for (int root : roots)
      if (root >= 0 && root != keeper) result.root_domains[root] = name + "_" + design.instances[root].name;
  }
  std::map<std::string, int> owner;
  for (const auto& [root, name] : result.root_domains) {
    auto [found, fresh] = owner.emplace(name, root);
    if (fresh) continue;
    auto describe = [&](int mux) {
      return mux < 0 ? std::string("the test clock") : "test-clock mux '" + design.instances[mux].name + "'";
    };
    fail_at(design.path, root >= 0 ? design.instances[root].line : 0,
            "the domains of " + describe(found->second) + " and " + describe(root) + " both take the name '" + name +
                "', so their partitions cannot be told apart");
  }
  for (auto& info : result.flops)
    if (info.kind == FlopKind::ScanElement) info.domain = result.root_domains.at(info.root);
  for (const auto& [name, root] : owner) result.domains.push_back(name);
  return result;
}

std::string root_domain(const Design& design, const Classification& classes, const ClockTrace& trace) {
  auto found = classes.root_domains.find(trace.mux_inst);
  if (found != classes.root_domains.end()) return found->second;
  if (trace.mux_inst < 0) return trace.domain;
  return trace.domain + " (test-clock mux " + design.instances[trace.mux_inst].name + ")";
}

}  // namespace clutha
