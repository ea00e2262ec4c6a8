// Cell models and shift-mode constants
#include "logic.h"

#include <deque>
#include <utility>

#include "util.h"

namespace clutha {

namespace {

BoundExpr bind(const Expr& expr, const Master& master) {
  BoundExpr bound;
  if (expr.empty()) return bound;
  bound.expr = &expr;
  for (const auto& name : expr.variables()) bound.pins.push_back(master.pin(name));
  return bound;
}

// Evaluates with every variable given, in order, by an assignment
Logic evaluate_with(const Expr& expr, const std::vector<Logic>& values) { return expr.evaluate(values.data()); }

// Finds the scan mux in next_state. A 2:1 mux reads either way round, so the pins that the Liberty test_cell marks
// decide which input is the scan data; without them the input taken at enable 1 is.
void find_scan_structure(SequentialModel& model, const Master& master, const LibCell& lib) {
  if (model.next.empty()) return;
  const auto& vars = model.next.pins;
  size_t count = vars.size();
  if (count < 3 || count > 8) return;
  for (int pin : vars)
    if (pin < 0 || master.pins[pin].direction == Direction::Output) return;

  // Returns the variable that the function copies with var e held at level, or -1
  auto copied = [&](size_t e, Logic level) -> int {
    for (size_t s = 0; s < count; ++s) {
      if (s == e) continue;
      bool same = true;
      std::vector<Logic> values(count);
      for (unsigned bits = 0; bits < (1u << count) && same; ++bits) {
        if (((bits >> e) & 1u) != static_cast<unsigned>(level)) continue;
        for (size_t v = 0; v < count; ++v) values[v] = static_cast<Logic>((bits >> v) & 1u);
        if (evaluate_with(*model.next.expr, values) != values[s]) same = false;
      }
      if (same) return static_cast<int>(s);
    }
    return -1;
  };
  int marked_scan = lib.test_scan_in.empty() ? -1 : master.pin(lib.test_scan_in);
  int marked_enable = lib.test_scan_enable.empty() ? -1 : master.pin(lib.test_scan_enable);
  bool marked = marked_scan >= 0 && marked_enable >= 0;
  for (size_t e = 0; e < count; ++e) {
    if (marked && vars[e] != marked_enable) continue;
    for (Logic level : {L1, L0}) {
      int scan = copied(e, level);
      int data = copied(e, logic_not(level));
      if (marked && scan >= 0 && vars[scan] != marked_scan) continue;
      if (scan >= 0 && data >= 0 && scan != data) {
        model.scan = true;
        model.enable_pin = vars[e];
        model.scan_pin = vars[scan];
        model.data_pin = vars[data];
        model.enable_level = level;
        return;
      }
    }
  }
}

}  // namespace

std::string logic_name(Logic value) { return value == L0 ? "0" : value == L1 ? "1" : "X"; }

std::vector<CellModel> build_cell_models(const Design& design) {
  std::vector<CellModel> models(design.masters.size());
  for (size_t m = 0; m < design.masters.size(); ++m) {
    const Master& master = design.masters[m];
    CellModel& model = models[m];
    model.lib = master.lib;
    if (!master.lib) continue;
    const LibCell& lib = *master.lib;

    // Model the ff or latch group
    if (!lib.sequentials.empty()) {
      const LibSequential& group = lib.sequentials.front();
      SequentialModel& seq = model.sequential;
      seq.present = true;
      seq.latch = group.latch;
      BoundExpr clock = bind(group.clock, master);
      if (clock.pins.size() == 1 && clock.pins[0] >= 0) {
        std::vector<Logic> values = {L1};
        Logic high = evaluate_with(*clock.expr, values);
        values[0] = L0;
        Logic low = evaluate_with(*clock.expr, values);
        if (high == L1 && low == L0) {
          seq.clock_pin = clock.pins[0];
        } else if (high == L0 && low == L1) {
          seq.clock_pin = clock.pins[0];
          seq.clock_inverted = true;
        }
      }
      if (seq.clock_pin < 0) seq.clock_problem = "clock expression '" + group.clock.text() + "' is not a single pin";
      seq.clear = bind(group.clear, master);
      seq.preset = bind(group.preset, master);
      seq.next = bind(group.next, master);
      if (!seq.latch) find_scan_structure(seq, master, lib);
    }

    // Find the clock gate pins
    if (!lib.clock_gating.empty()) {
      model.gate.present = true;
      model.gate.kind = lib.clock_gating;
      for (const auto& pin : lib.pins) {
        int index = master.pin(pin.name);
        if (index < 0) continue;
        if (pin.gate_clock) model.gate.clock_pin = index;
        if (pin.gate_enable) model.gate.enable_pin = index;
        if (pin.gate_test) model.gate.test_pin = index;
        if (pin.gate_out) model.gate.out_pin = index;
      }
    }

    // Bind the output functions
    for (size_t p = 0; p < master.pins.size(); ++p) {
      if (master.pins[p].direction == Direction::Input) continue;
      const LibPin* pin = lib.pin(master.pins[p].name);
      if (!pin || pin->function.empty()) continue;
      OutputModel out;
      out.pin = static_cast<int>(p);
      out.function = bind(pin->function, master);
      out.three_state = bind(pin->three_state, master);
      if (model.sequential.present) {
        const LibSequential& group = lib.sequentials.front();
        for (const auto& name : pin->function.variables())
          if (name == group.state || name == group.state_inverted) out.sequential = true;
        if (out.sequential && pin->function.variables().size() == 1) {
          std::vector<Logic> values = {L1};
          Logic high = evaluate_with(pin->function, values);
          bool state = pin->function.variables()[0] == group.state;
          if (high == (state ? L1 : L0) && model.sequential.q_pin < 0) model.sequential.q_pin = out.pin;
          else if (high == (state ? L0 : L1) && model.sequential.qn_pin < 0) model.sequential.qn_pin = out.pin;
        }
      }
      if (pin->function.variables().empty()) {
        out.constant = true;
        out.value = evaluate_with(pin->function, {});
        model.tie = true;
      }
      model.outputs.push_back(out);
    }
    if (model.tie) {
      // Accept a tie cell only without inputs
      for (const auto& pin : master.pins)
        if (pin.direction != Direction::Output) model.tie = false;
    }
  }
  return models;
}

Logic Constants::evaluate(int inst, const BoundExpr& expr) const {
  if (expr.empty()) return LX;
  Logic values[64] = {};
  size_t count = std::min<size_t>(expr.pins.size(), 64);
  size_t unknown[8];
  size_t unknowns = 0;
  for (size_t i = 0; i < count; ++i) {
    values[i] = expr.pins[i] < 0 ? LX : pin(inst, expr.pins[i]);
    if (values[i] == LX && unknowns < 8) unknown[unknowns++] = i;
  }
  Logic result = expr.expr->evaluate(values);
  if (result != LX || unknowns == 0 || unknowns >= 8) return result;

  // Kleene evaluation is pessimistic (a mux with an unknown select and equal inputs), so try every value of the unknowns
  Logic first = LX;
  for (unsigned bits = 0; bits < (1u << unknowns); ++bits) {
    for (size_t k = 0; k < unknowns; ++k) values[unknown[k]] = static_cast<Logic>((bits >> k) & 1u);
    Logic value = expr.expr->evaluate(values);
    if (bits == 0) first = value;
    else if (value != first) return LX;
  }
  return first;
}

Logic Constants::driven_value(int net) const {
  Logic result = LX;
  bool any = false;
  for (const auto& ref : design_.nets[net].pins) {
    if (!design_.is_driver(ref)) continue;
    if (ref.inst < 0) return LX;
    const OutputModel* out = models_[design_.instances[ref.inst].master].output(ref.pin);
    if (!out || out->sequential) return LX;
    if (!out->three_state.empty()) {
      Logic disabled = evaluate(ref.inst, out->three_state);
      if (disabled == L1) continue;
      if (disabled == LX) return LX;
    }
    Logic value = out->constant ? out->value : evaluate(ref.inst, out->function);
    if (value == LX) return LX;
    if (any && value != result) return LX;
    result = value;
    any = true;
  }
  return any ? result : LX;
}

void Constants::propagate(const Setup& setup) {
  values_.assign(design_.nets.size(), LX);
  forced_.assign(design_.nets.size(), false);

  // Force the register outputs
  for (const auto& shift : setup.shift_values) {
    for (int inst : shift.instances) {
      const SequentialModel& seq = models_[design_.instances[inst].master].sequential;
      if (!seq.present || (seq.q_pin < 0 && seq.qn_pin < 0))
        fail_at(setup.path, shift.where.line, "'" + design_.instances[inst].name + "' has no flop output to force");
      auto force = [&](int pin, Logic value) {
        if (pin < 0) return;
        int net = design_.instances[inst].nets[pin];
        if (net < 0) return;
        if (forced_[net] && values_[net] != value)
          fail_at(setup.path, shift.where.line, "net '" + design_.nets[net].name + "' is forced to both 0 and 1");
        values_[net] = value;
        forced_[net] = true;
      };
      force(seq.q_pin, shift.value);
      force(seq.qn_pin, logic_not(shift.value));
    }
  }
  spread();
}

void Constants::propagate_reset(const Setup& setup) {
  // Spread the ties alone, which show a set or reset pin that is never asserted
  values_.assign(design_.nets.size(), LX);
  forced_.assign(design_.nets.size(), false);
  spread();

  // Take each register flop's reset value where only one of clear and preset can act
  std::vector<std::pair<int, Logic>> forces;
  for (size_t i = 0; i < design_.instances.size(); ++i) {
    if (!setup.register_member[i]) continue;
    const SequentialModel& seq = models_[design_.instances[i].master].sequential;
    if (!seq.present) continue;
    bool clears = !seq.clear.empty() && evaluate(static_cast<int>(i), seq.clear) != L0;
    bool presets = !seq.preset.empty() && evaluate(static_cast<int>(i), seq.preset) != L0;
    if (clears == presets) continue;
    Logic value = clears ? L0 : L1;
    for (auto [pin, level] : {std::pair<int, Logic>{seq.q_pin, value}, {seq.qn_pin, logic_not(value)}}) {
      int net = pin < 0 ? -1 : design_.instances[i].nets[pin];
      if (net >= 0) forces.push_back({net, level});
    }
  }

  values_.assign(design_.nets.size(), LX);
  for (auto [net, level] : forces) {
    values_[net] = level;
    forced_[net] = true;
  }
  spread();
}

void Constants::spread() {
  // Propagate through combinational cells until nothing changes
  std::vector<char> queued(design_.instances.size(), 1);
  std::deque<int> work;
  for (size_t i = 0; i < design_.instances.size(); ++i) work.push_back(static_cast<int>(i));
  while (!work.empty()) {
    int inst = work.front();
    work.pop_front();
    queued[inst] = 0;
    const CellModel& model = models_[design_.instances[inst].master];
    for (const auto& out : model.outputs) {
      if (out.sequential) continue;
      int net = design_.instances[inst].nets[out.pin];
      if (net < 0 || forced_[net] || values_[net] != LX) continue;
      Logic value = driven_value(net);
      if (value == LX) continue;
      values_[net] = value;
      for (const auto& ref : design_.nets[net].pins) {
        if (ref.inst < 0 || queued[ref.inst] || !design_.is_sink(ref)) continue;
        queued[ref.inst] = 1;
        work.push_back(ref.inst);
      }
    }
  }
}

namespace {

Sense compare(const Constants& constants, int inst, const OutputModel& output, int input_pin, int flip_pin, bool unate_only) {
  if (output.function.empty() || output.sequential || output.constant) return Sense::None;
  if (!output.three_state.empty() && constants.evaluate(inst, output.three_state) != L0) return Sense::None;
  const auto& pins = output.function.pins;
  size_t count = pins.size();
  if (count > 64) return Sense::None;
  std::vector<Logic> values(count, LX);
  std::vector<size_t> free;
  int input = -1;
  for (size_t i = 0; i < count; ++i) {
    if (pins[i] == input_pin && pins[i] >= 0) {
      input = static_cast<int>(i);
      continue;
    }
    Logic value = pins[i] < 0 ? LX : constants.pin(inst, pins[i]);
    if (pins[i] == flip_pin && pins[i] >= 0) {
      if (value == LX) return Sense::None;
      value = logic_not(value);
    }
    if (value == LX) free.push_back(i);
    values[i] = value;
  }
  if (input < 0 || free.size() > 12) return Sense::None;
  bool positive = true, negative = true, moves = false;
  for (unsigned bits = 0; bits < (1u << free.size()); ++bits) {
    for (size_t k = 0; k < free.size(); ++k) values[free[k]] = static_cast<Logic>((bits >> k) & 1u);
    values[input] = L0;
    Logic low = output.function.expr->evaluate(values.data());
    values[input] = L1;
    Logic high = output.function.expr->evaluate(values.data());
    if (unate_only) {
      if (low != high) moves = true;
      if (low == L1 && high == L0) positive = false;
      if (low == L0 && high == L1) negative = false;
    } else {
      if (!(low == L0 && high == L1)) positive = false;
      if (!(low == L1 && high == L0)) negative = false;
      moves = true;
    }
    if (!positive && !negative) return Sense::None;
  }
  if (!moves) return Sense::None;
  return positive ? Sense::Positive : negative ? Sense::Negative : Sense::None;
}

}  // namespace

Sense sensitised(const Constants& constants, int inst, const OutputModel& output, int input_pin, int flip_pin) {
  return compare(constants, inst, output, input_pin, flip_pin, false);
}

Sense unate(const Constants& constants, int inst, const OutputModel& output, int input_pin) {
  return compare(constants, inst, output, input_pin, -1, true);
}

}  // namespace clutha
