// Cell models and shift-mode constants
#pragma once

#include <string>
#include <vector>

#include "design.h"
#include "expr.h"
#include "setup.h"

namespace clutha {

// A Liberty expression with its variables bound to master pins (-1: internal state, unknown)
struct BoundExpr {
  const Expr* expr = nullptr;
  std::vector<int> pins;
  bool empty() const { return expr == nullptr || expr->empty(); }
};

struct OutputModel {
  int pin = -1;
  BoundExpr function;
  BoundExpr three_state;
  bool sequential = false;  // reads the ff or latch state
  bool constant = false;    // tie cell output
  Logic value = LX;
};

struct SequentialModel {
  bool present = false;
  bool latch = false;
  int clock_pin = -1;  // clocked_on or latch enable pin
  bool clock_inverted = false;
  std::string clock_problem;  // why no single clock pin was found
  BoundExpr clear, preset, next;
  int q_pin = -1, qn_pin = -1;

  // Scan flop: next_state selects scan_pin when enable_pin is at enable_level, else data_pin
  bool scan = false;
  int data_pin = -1, scan_pin = -1, enable_pin = -1;
  Logic enable_level = L1;
};

struct GateModel {
  bool present = false;  // clock_gating_integrated_cell
  std::string kind;
  int clock_pin = -1, enable_pin = -1, test_pin = -1, out_pin = -1;
};

struct CellModel {
  const LibCell* lib = nullptr;
  std::vector<OutputModel> outputs;  // one per output or inout master pin with a Liberty function
  SequentialModel sequential;
  GateModel gate;
  bool tie = false;

  const OutputModel* output(int pin) const {
    for (const auto& out : outputs)
      if (out.pin == pin) return &out;
    return nullptr;
  }
};

std::vector<CellModel> build_cell_models(const Design& design);

// Net values under the shift-mode setting, or in functional mode
class Constants {
 public:
  Constants(const Design& design, const std::vector<CellModel>& models) : design_(design), models_(models) {}

  // Forces the register outputs, then propagates through every combinational cell
  void propagate(const Setup& setup);

  // Holds every register flop at its reset value instead, which is functional mode
  void propagate_reset(const Setup& setup);

  Logic net(int net) const { return net < 0 ? LX : values_[net]; }
  Logic pin(int inst, int pin) const { return net(design_.instances[inst].nets[pin]); }
  Logic evaluate(int inst, const BoundExpr& expr) const;

 private:
  const Design& design_;
  const std::vector<CellModel>& models_;
  std::vector<Logic> values_;
  std::vector<bool> forced_;

  Logic driven_value(int net) const;
  void spread();
};

enum class Sense { None, Positive, Negative };

// How an output follows one input for every value of the unknown inputs, the others at their constants (flip_pin inverted)
Sense sensitised(const Constants& constants, int inst, const OutputModel& output, int input_pin, int flip_pin = -1);

// Unateness of an output in one input over every value of the unknown inputs
Sense unate(const Constants& constants, int inst, const OutputModel& output, int input_pin);

std::string logic_name(Logic value);

}  // namespace clutha
