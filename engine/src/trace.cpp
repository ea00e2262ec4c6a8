// Chain tracer
#include "trace.h"

#include <algorithm>
#include <deque>
#include <set>
#include <unordered_map>

namespace clutha {

namespace {

struct Hit {
  enum Kind { ScanPin, LatchData, ScanOut } kind = ScanPin;
  int inst = -1;
  int pin = -1;  // master pin, or port index
  int parity = 0;
  int origin = 0;  // which start net led here
};

struct Start {
  int net = -1;
  int parity = 0;
};

class Walker {
 public:
  Walker(const Design& design, const std::vector<CellModel>& models, const Constants& constants, const Setup& setup)
      : design_(design), models_(models), constants_(constants) {
    scan_out_.assign(design.ports.size(), false);
    for (int port : setup.scan_out_ports) scan_out_[port] = true;
  }

  // Sinks that continue the chain from the start nets, through cells that pass the data unchanged or inverted
  std::vector<Hit> next(const std::vector<Start>& starts, std::string& note) const {
    std::vector<Hit> hits;
    std::deque<std::pair<Start, int>> queue;
    std::set<int> seen;
    for (size_t i = 0; i < starts.size(); ++i)
      if (starts[i].net >= 0) queue.push_back({starts[i], static_cast<int>(i)});
    while (!queue.empty()) {
      auto [at, origin] = queue.front();
      queue.pop_front();
      if (!seen.insert(at.net).second) continue;
      for (const auto& ref : design_.nets[at.net].pins) {
        if (!design_.is_sink(ref)) continue;
        if (ref.inst < 0) {
          if (scan_out_[ref.pin]) hits.push_back({Hit::ScanOut, -1, ref.pin, at.parity, origin});
          continue;
        }
        const CellModel& model = models_[design_.instances[ref.inst].master];
        const SequentialModel& seq = model.sequential;
        if (seq.present) {
          if (!seq.latch && seq.scan && ref.pin == seq.scan_pin) {
            Logic enable = constants_.pin(ref.inst, seq.enable_pin);
            if (enable == seq.enable_level) hits.push_back({Hit::ScanPin, ref.inst, ref.pin, at.parity, origin});
            else if (note.empty())
              note = "reaches " + design_.pin_name(ref) + ", but " + design_.master_of(ref.inst).pins[seq.enable_pin].name + " is " +
                     logic_name(enable) + " in shift mode";
          } else if (seq.latch && seq.next.pins.size() == 1 && ref.pin == seq.next.pins[0]) {
            hits.push_back({Hit::LatchData, ref.inst, ref.pin, at.parity, origin});
          }
          continue;
        }
        for (const auto& out : model.outputs) {
          if (out.sequential) continue;
          int net = design_.instances[ref.inst].nets[out.pin];
          if (net < 0 || seen.count(net)) continue;
          Sense sense = sensitised(constants_, ref.inst, out, ref.pin);
          if (sense == Sense::None) continue;
          queue.push_back({{net, at.parity ^ (sense == Sense::Negative ? 1 : 0)}, origin});
        }
      }
    }
    return hits;
  }

 private:
  const Design& design_;
  const std::vector<CellModel>& models_;
  const Constants& constants_;
  std::vector<bool> scan_out_;
};

std::string hit_name(const Design& design, const Hit& hit) {
  if (hit.kind == Hit::ScanOut) return design.ports[hit.pin].name;
  return design.instances[hit.inst].name + "/" + design.master_of(hit.inst).pins[hit.pin].name;
}

}  // namespace

TraceResult trace_design(const Design& design, const std::vector<CellModel>& models, const Constants& constants,
                         const Constants& functional, const Setup& setup, const Classification& classes, const ScanDef& scandef) {
  TraceResult result;
  Walker walker(design, models, constants, setup);
  std::vector<bool> chained(design.instances.size(), false);

  // Index the SCANDEF chains by scan-in port
  std::unordered_map<std::string, int> chain_by_port;
  std::vector<bool> scandef_used(scandef.chains.size(), false);
  for (size_t c = 0; c < scandef.chains.size(); ++c) {
    const ScanEnd& start = scandef.chains[c][0].start;
    if (!start.port) {
      result.problems.push_back("SCANDEF chain" + std::to_string(c) + " does not start at a port");
      continue;
    }
    if (chain_by_port.count(start.name)) {
      result.problems.push_back("SCANDEF has two chains from port " + start.name);
      continue;
    }
    chain_by_port[start.name] = static_cast<int>(c);
  }

  for (int pair = 0; pair < setup.chains; ++pair) {
    ChainTrace chain;
    chain.port_pair = pair;
    const Port& in_port = design.ports[setup.scan_in_ports[pair]];
    const Port& out_port = design.ports[setup.scan_out_ports[pair]];
    chain.last_good = in_port.name;
    std::vector<Start> starts = {{in_port.net, 0}};
    std::vector<std::string> start_pins = {in_port.name};
    std::set<int> visited;
    int last_rise = -1;
    bool latch_open_high = false;  // test-clock level at which the last latch is transparent
    ClockTrace launch_clock, latch_clock;

    // Walk the netlist
    if (in_port.net < 0) {
      chain.pin = in_port.name;
      chain.reason = "scan-in port is unconnected";
    }
    while (in_port.net >= 0) {
      std::string note;
      std::vector<Hit> hits = walker.next(starts, note);
      std::string from_pin = chain.items.empty() ? in_port.name
                                                 : design.instances[chain.items.back().inst].name + "/" + start_pins[0];
      if (hits.empty()) {
        chain.pin = from_pin;
        chain.reason = "no sensitised path to a scan pin, latch or scan-out port" + (note.empty() ? "" : " (" + note + ")");
        break;
      }
      if (hits.size() > 1) {
        chain.pin = from_pin;
        chain.reason = "scan path forks to " + hit_name(design, hits[0]) + " and " + hit_name(design, hits[1]);
        break;
      }
      const Hit& hit = hits[0];
      if (!chain.items.empty()) chain.items.back().out_pin = start_pins[hit.origin];
      if (hit.parity) {
        chain.pin = hit_name(design, hit);
        chain.reason = "the path into " + hit_name(design, hit) + " inverts the scan data";
        break;
      }
      if (hit.kind == Hit::ScanOut) {
        if (hit.pin != setup.scan_out_ports[pair]) {
          chain.pin = hit_name(design, hit);
          chain.reason = "chain ends at " + design.ports[hit.pin].name + ", not at its pair " + out_port.name;
        } else {
          chain.traced = true;
        }
        break;
      }

      // Check the element or lockup latch
      int inst = hit.inst;
      const Instance& cell = design.instances[inst];
      const Master& master = design.master_of(inst);
      const SequentialModel& seq = models[cell.master].sequential;
      if (!visited.insert(inst).second) {
        chain.pin = hit_name(design, hit);
        chain.reason = "chain loops back to " + cell.name;
        break;
      }
      int flop = classes.flop_of[inst];
      if (hit.kind == Hit::ScanPin && (flop < 0 || classes.flops[flop].kind != FlopKind::ScanElement)) {
        chain.pin = hit_name(design, hit);
        FlopKind kind = flop < 0 ? FlopKind::NonScan : classes.flops[flop].kind;
        chain.reason = kind == FlopKind::DontTouch  ? cell.name + " is dont-touch"
                       : kind == FlopKind::Register ? cell.name + " belongs to the test-control register"
                       : kind == FlopKind::LeftOut  ? cell.name + " is left out by the classifier: " + classes.flops[flop].reason
                                                    : cell.name + " is not a scan element";
        break;
      }
      ClockTrace clock = trace_clock(design, models, constants, functional, setup.test_clock_port, inst, seq.clock_pin);
      if (seq.clock_pin < 0 || !clock.ok) {
        chain.pin = seq.clock_pin < 0 ? cell.name : clock.block_pin;
        chain.reason = "clock of " + cell.name + ": " + (seq.clock_pin < 0 ? seq.clock_problem : clock.reason);
        chain.last_good = chain.items.empty() ? in_port.name : design.instances[chain.items.back().inst].name;
        break;
      }
      std::string block;
      std::string async = async_problem(design, models, constants, inst, block);
      if (!async.empty()) {
        chain.pin = block;
        chain.reason = cell.name + ": " + async;
        break;
      }
      // Check the segment order and the latch at each crossing
      if (hit.kind == Hit::ScanPin) {
        const FlopInfo& info = classes.flops[flop];
        std::string partition = partition_name(info.domain, info.edge);
        if (info.edge == Edge::Fall && last_rise >= 0) {
          chain.pin = hit_name(design, hit);
          chain.reason = "falling-edge " + cell.name + " follows rising-edge " + design.instances[last_rise].name +
                         ", so it would capture the new value in the same cycle";
          break;
        }
        if (!chain.items.empty() && !chain.items.back().latch) {
          const FlopInfo& before = classes.flops[classes.flop_of[chain.items.back().inst]];
          std::string launch = partition_name(before.domain, before.edge);
          if (launch != partition || before.root != info.root) {
            chain.pin = hit_name(design, hit);
            chain.reason = "missing lockup latch between " + design.instances[chain.items.back().inst].name + " (" + launch + ") and " +
                           cell.name + " (" + partition + ")";
            break;
          }
        }
        if (info.edge == Edge::Rise) last_rise = inst;

        // Check the lockup latch before this flop against both of its neighbours
        size_t count = chain.items.size();
        if (count >= 2 && chain.items[count - 1].latch && !chain.items[count - 2].latch) {
          const Instance& latch_cell = design.instances[chain.items[count - 1].inst];
          const Instance& launch_cell = design.instances[chain.items[count - 2].inst];

          // The stitch joins the gate to the launcher's clock path, but the tree builder may split that net later (it clones the inverters of falling-edge flops), so compare the clock's root and phase instead
          if (latch_clock.mux_inst != launch_clock.mux_inst || latch_clock.inversions % 2 != launch_clock.inversions % 2) {
            auto phase = [&](const ClockTrace& trace) {
              return root_domain(design, classes, trace) + (trace.inversions % 2 ? ", inverted" : "");
            };
            chain.pin = latch_cell.name;
            chain.reason = "lockup latch " + latch_cell.name + " is gated from " + phase(latch_clock) + ", not from the clock of " +
                           launch_cell.name + " (" + phase(launch_clock) + ")";
            chain.last_good = launch_cell.name;
            break;
          }
          bool receive_rise = info.edge == Edge::Rise;
          if (latch_open_high == receive_rise) {
            chain.pin = latch_cell.name;
            chain.reason = "lockup latch " + latch_cell.name + " is transparent while the test clock is " +
                           (latch_open_high ? "high" : "low") + ", but " + cell.name + " captures on its " +
                           (receive_rise ? "rising" : "falling") + " edge";
            chain.last_good = launch_cell.name;
            break;
          }
        }
      } else {
        latch_open_high = (clock.inversions + (seq.clock_inverted ? 1 : 0)) % 2 == 0;
        latch_clock = clock;
      }
      if (hit.kind == Hit::ScanPin) launch_clock = clock;

      TracedItem item;
      item.inst = inst;
      item.latch = hit.kind == Hit::LatchData;
      item.in_pin = master.pins[hit.pin].name;
      chain.items.push_back(item);
      (item.latch ? chain.latches : chain.flops)++;
      chained[inst] = true;
      chain.last_good = cell.name;

      starts.clear();
      start_pins.clear();
      for (int pin : {seq.q_pin, seq.qn_pin}) {
        if (pin < 0) continue;
        starts.push_back({cell.nets[pin], pin == seq.qn_pin ? 1 : 0});
        start_pins.push_back(master.pins[pin].name);
      }
      if (starts.empty()) {
        chain.pin = cell.name;
        chain.reason = "no flop output to continue from";
        break;
      }
    }
    if (chain.traced) chain.last_good = chain.items.empty() ? in_port.name : design.instances[chain.items.back().inst].name;

    // Compare with the SCANDEF
    auto found = chain_by_port.find(in_port.name);
    if (found == chain_by_port.end()) {
      if (chain.reason.empty()) {
        chain.pin = in_port.name;
        chain.reason = "SCANDEF has no chain from " + in_port.name;
      }
    } else {
      chain.scandef_chain = found->second;
      scandef_used[found->second] = true;
      const auto& segments = scandef.chains[found->second];
      struct Expected {
        bool latch;
        std::string inst, in_pin, out_pin, partition;
      };
      std::vector<Expected> expected;
      std::string problem;
      for (size_t s = 0; s < segments.size(); ++s) {
        const ScanSegment& segment = segments[s];
        if (s > 0 && !segment.start.port) {
          int inst = design.find_instance(segment.start.name);
          bool latch = inst >= 0 && models[design.instances[inst].master].sequential.latch;
          if (latch) expected.push_back({true, segment.start.name, "", "", ""});
          if (!latch)
            problem = "SCANDEF segment " + std::to_string(s) + " starts at " + segment.start.name +
                      ", which is not a lockup latch of the design";
          else if (segments[s - 1].stop.port || segments[s - 1].stop.name != segment.start.name)
            problem = "SCANDEF segment " + std::to_string(s - 1) + " stops at " + segments[s - 1].stop.name + " but segment " +
                      std::to_string(s) + " starts at " + segment.start.name;
        } else if (s > 0) {
          problem = "SCANDEF segment " + std::to_string(s) + " starts at a port";
        }
        for (const auto& item : segment.items) expected.push_back({false, item.inst, item.in_pin, item.out_pin, segment.partition});
      }
      if (!segments.back().stop.port || segments.back().stop.name != out_port.name)
        problem = "SCANDEF chain from " + in_port.name + " stops at " + segments.back().stop.name + ", not at " + out_port.name;

      std::string mismatch;
      size_t k = 0;
      for (; k < chain.items.size() && k < expected.size(); ++k) {
        const TracedItem& item = chain.items[k];
        const Expected& want = expected[k];
        const std::string& name = design.instances[item.inst].name;
        if (name != want.inst || item.latch != want.latch) {
          mismatch = "position " + std::to_string(k) + ": netlist has " + name + ", SCANDEF has " + want.inst;
          break;
        }
        if (!item.latch && item.in_pin != want.in_pin) {
          mismatch = name + " is entered at " + item.in_pin + " in the netlist, at " + want.in_pin + " in the SCANDEF";
          break;
        }
        if (!item.latch && !item.out_pin.empty() && item.out_pin != want.out_pin) {
          mismatch = name + " leaves from " + item.out_pin + " in the netlist, from " + want.out_pin + " in the SCANDEF";
          break;
        }
        if (!item.latch) {
          const FlopInfo& info = classes.flops[classes.flop_of[item.inst]];
          std::string partition = partition_name(info.domain, info.edge);
          if (info.kind == FlopKind::ScanElement && partition != want.partition) {
            mismatch = name + " is in partition " + partition + " in the netlist, " + want.partition + " in the SCANDEF";
            break;
          }
        }
      }
      if (mismatch.empty() && chain.traced && chain.items.size() != expected.size()) {
        k = std::min(chain.items.size(), expected.size());
        mismatch = chain.items.size() < expected.size()
                       ? "netlist chain ends after " + std::to_string(k) + " elements, SCANDEF continues with " + expected[k].inst
                       : "netlist chain continues with " + design.instances[chain.items[k].inst].name + " after the SCANDEF ends";
      }
      if (chain.reason.empty() && (!mismatch.empty() || !problem.empty())) {
        chain.last_good = k == 0 ? in_port.name : design.instances[chain.items[k - 1].inst].name;
        chain.pin = k < chain.items.size() ? design.instances[chain.items[k].inst].name : out_port.name;
        chain.reason = mismatch.empty() ? problem : mismatch;
      }
      chain.matches = chain.traced && mismatch.empty() && problem.empty();
    }
    result.longest = std::max(result.longest, chain.flops);
    result.chains.push_back(std::move(chain));
  }
  for (size_t c = 0; c < scandef.chains.size(); ++c)
    if (!scandef_used[c] && !scandef.chains[c].empty() && scandef.chains[c][0].start.port &&
        chain_by_port.count(scandef.chains[c][0].start.name))
      result.problems.push_back("SCANDEF chain" + std::to_string(c) + " starts at " + scandef.chains[c][0].start.name +
                                (chain_by_port.at(scandef.chains[c][0].start.name) != static_cast<int>(c)
                                     ? ", which another SCANDEF chain starts at"
                                     : ", which is not a scan-in port of the setup"));

  // Find scan elements in no chain
  for (int f : classes.elements) {
    ++result.flops;
    if (!chained[classes.flops[f].inst]) result.unchained.push_back(classes.flops[f].inst);
  }
  int chains = std::max(1, setup.chains);
  result.limit = (result.flops + chains - 1) / chains + 1;
  result.balanced = result.longest <= result.limit;
  result.ok = result.unchained.empty() && result.problems.empty() && result.balanced;
  for (const auto& chain : result.chains)
    if (!chain.matches) result.ok = false;
  return result;
}

std::string first_failure(const Design& design, const Setup& setup, const TraceResult& result) {
  for (const auto& chain : result.chains)
    if (!chain.matches)
      return "chain from " + design.ports[setup.scan_in_ports[chain.port_pair]].name + " breaks after " + chain.last_good + " at " +
             chain.pin + ": " + chain.reason;
  if (!result.problems.empty()) return result.problems.front();
  if (!result.unchained.empty()) return "scan element " + design.instances[result.unchained.front()].name + " is in no chain";
  if (!result.balanced)
    return "longest chain has " + std::to_string(result.longest) + " flops, above the limit of " + std::to_string(result.limit);
  return std::string();
}

}  // namespace clutha
