// Command inputs and outputs
#include "session.h"

#include <unistd.h>

#include <cmath>
#include <filesystem>
#include <fstream>
#include <set>

#include "planinput.h"
#include "util.h"

namespace clutha {

namespace {

// Dont-touch and register flops stay as they are, so a scan cell among them must not have a floating scan pin
void check_protected_scan_pins(const Session& session) {
  const Design& design = session.design;
  std::string floating;
  int first_line = 0, count = 0;
  for (const auto& info : session.classes.flops) {
    if (!info.scan_cell || (info.kind != FlopKind::DontTouch && info.kind != FlopKind::Register)) continue;
    const Instance& inst = design.instances[info.inst];
    const SequentialModel& seq = session.models[inst.master].sequential;
    for (int pin : {seq.scan_pin, seq.enable_pin}) {
      int net = inst.nets[pin];
      bool driven = false;
      if (net >= 0)
        for (const auto& ref : design.nets[net].pins) driven = driven || design.is_driver(ref);
      if (driven) continue;
      floating += (floating.empty() ? "" : ", ") + inst.name + "/" + design.master_of(info.inst).pins[pin].name;
      if (!first_line) first_line = inst.line;
      ++count;
    }
  }
  if (count)
    fail_at(design.path, first_line,
            (count == 1 ? std::string("a scan pin of a dont-touch or register flop is floating (")
                        : std::to_string(count) + " scan pins of dont-touch or register flops are floating (") +
                floating +
                "); these flops must not change, so the flow must keep them out of scan substitution");
}

}  // namespace

std::unique_ptr<Session> load_session(const std::string& design_path, const std::string& setup_path) {
  auto session = std::make_unique<Session>();
  session->setup = read_setup(setup_path);
  session->design = read_design(design_path);
  resolve_setup(session->setup, session->design);
  session->models = build_cell_models(session->design);
  session->constants = std::make_unique<Constants>(session->design, session->models);
  session->constants->propagate(session->setup);
  session->functional = std::make_unique<Constants>(session->design, session->models);
  session->functional->propagate_reset(session->setup);
  session->classes = classify(session->design, session->models, *session->constants, *session->functional, session->setup);
  check_protected_scan_pins(*session);
  session->tie_master.assign(session->design.masters.size(), 0);
  for (size_t m = 0; m < session->design.masters.size(); ++m) session->tie_master[m] = session->models[m].tie ? 1 : 0;
  return session;
}

void check_scan_enable(const Session& session) {
  const Setup& setup = session.setup;
  Logic value = session.constants->net(setup.scan_enable_net);
  if (value != L1)
    fail_at(setup.path, setup.scan_enable.line,
            "scan-enable net '" + session.design.nets[setup.scan_enable_net].name + "' is " + logic_name(value) +
                " under the shift-mode values, not 1");
}

ScanDef load_scandef(const std::string& path, const Design& design, bool loose_ends) {
  ScanDef scandef = read_scandef(path);
  auto pin = [&](int line, const std::string& inst, const std::string& name) {
    int index = design.find_instance(inst);
    if (index < 0) fail_at(path, line, "instance '" + inst + "' is not in the design");
    if (design.master_of(index).pin(name) < 0)
      fail_at(path, line, "master '" + design.master_of(index).name + "' of '" + inst + "' has no pin '" + name + "'");
  };
  auto end = [&](const ScanEnd& end) {
    if (end.port) {
      if (design.find_port(end.name) < 0) fail_at(path, end.line, "port '" + end.name + "' is not in the design");
    } else if (!loose_ends || design.find_instance(end.name) >= 0) {
      pin(end.line, end.name, end.pin);
    }
  };
  for (const auto& chain : scandef.chains)
    for (const auto& segment : chain) {
      end(segment.start);
      end(segment.stop);
      for (const auto& item : segment.items) {
        pin(item.line, item.inst, item.in_pin);
        pin(item.line, item.inst, item.out_pin);
      }
    }
  return scandef;
}

TraceResult require_trace(const Session& session, const ScanDef& scandef) {
  TraceResult result =
      trace_design(session.design, session.models, *session.constants, *session.functional, session.setup, session.classes, scandef);
  bool broken = !result.unchained.empty() || !result.problems.empty();
  for (const auto& chain : result.chains)
    if (!chain.matches) broken = true;
  if (broken)
    throw InputError(scandef.path + ":0: the design does not match this SCANDEF: " +
                     first_failure(session.design, session.setup, result));
  return result;
}

std::string latch_gate_net(const Session& session, const ChangeList& changes, int launcher) {
  const Design& design = session.design;
  const SequentialModel& seq = session.models[design.instances[launcher].master].sequential;
  ClockTrace clock = trace_clock(design, session.models, *session.constants, *session.functional, session.setup.test_clock_port,
                                 launcher, seq.clock_pin);
  for (size_t k = 0; k < clock.nets.size(); ++k) {
    if (clock.net_inversions[k] % 2) continue;
    const std::string& name = design.nets[clock.nets[k]].name;
    if (changes.protection(name).empty()) return name;
  }

  // Return the clock-pin net, so that the connection names the refusal
  return changes.net_of(design.instances[launcher].name, design.master_of(launcher).pins[seq.clock_pin].name);
}

namespace {

int64_t width_from_area(const Design& design, double area) {
  double row_um = static_cast<double>(estimate_row_height(design)) / static_cast<double>(design.dbu);
  if (row_um <= 0) return 0;
  return static_cast<int64_t>(std::llround(area / row_um * static_cast<double>(design.dbu)));
}

const LibCell& require_cell(const Liberty& liberty, const std::string& master, const std::string& where) {
  const LibCell* cell = liberty.cell(master);
  if (!cell) throw InputError(where + ":0: no Liberty cell '" + master + "' in the files that it names");
  return *cell;
}

}  // namespace

NewCell latch_cell(const Session& session, const std::string& master) {
  const LibCell& cell = require_cell(session.design.liberty, master, session.design.path);
  NewCell result;
  result.master = master;
  result.area = cell.area;
  result.width = width_from_area(session.design, cell.area);
  if (cell.sequentials.empty() || !cell.sequentials[0].latch)
    throw InputError(session.design.path + ":0: Liberty cell '" + master + "' is not a latch");
  const LibSequential& latch = cell.sequentials[0];
  if (latch.next.variables().size() == 1) result.data = latch.next.variables()[0];
  if (latch.clock.variables().size() == 1) result.enable = latch.clock.variables()[0];
  if (latch.clear.variables().size() == 1) result.reset = latch.clear.variables()[0];
  for (const auto& pin : cell.pins)
    if (pin.direction == PinDirection::Output && pin.function.variables().size() == 1 && pin.function.variables()[0] == latch.state)
      result.output = pin.name;
  if (result.data.empty() || result.enable.empty() || result.output.empty())
    throw InputError(session.design.path + ":0: Liberty cell '" + master + "' lacks a data, enable or output pin");
  return result;
}

NewCell tie_cell(const Session& session, const std::string& master) {
  const LibCell& cell = require_cell(session.design.liberty, master, session.design.path);
  NewCell result;
  result.master = master;
  result.area = cell.area;
  result.width = width_from_area(session.design, cell.area);
  for (const auto& pin : cell.pins)
    if (pin.direction == PinDirection::Output && !pin.function.empty() && pin.function.variables().empty()) result.output = pin.name;
  if (result.output.empty()) throw InputError(session.design.path + ":0: Liberty cell '" + master + "' is not a tie cell");
  return result;
}

NewCell buffer_cell(const Liberty& liberty, const std::string& master, const Design& design) {
  std::string where = liberty.files().empty() ? design.path : liberty.files().front();
  const LibCell& cell = require_cell(liberty, master, where);
  NewCell result;
  result.master = master;
  result.area = cell.area;
  result.width = width_from_area(design, cell.area);
  int inputs = 0, outputs = 0;
  for (const auto& pin : cell.pins) {
    if (pin.direction == PinDirection::Input) {
      result.input = pin.name;
      ++inputs;
    } else if (pin.direction == PinDirection::Output) {
      result.output = pin.name;
      ++outputs;
    }
  }
  if (inputs != 1 || outputs != 1) throw InputError(where + ":0: Liberty cell '" + master + "' is not a single-input buffer");
  return result;
}

Point beside(const Design& design, const Rect& box, int64_t width, int64_t offset, bool left) {
  Point at;
  at.x = left ? box.x0 - offset - width : box.x1 + offset;
  at.y = box.y0;
  at.x = std::max(design.core.x0, std::min(at.x, design.core.x1 - width));
  at.y = std::max(design.core.y0, std::min(at.y, design.core.y1));
  return at;
}

namespace {

// Names of the files that the commands write; an existing output folder may hold nothing else
const std::set<std::string> output_names = {"changes.txt", "scan.def",  "stitch.rpt",  "reorder.rpt",
                                            "holdfix.rpt", "trace.rpt", "summary.json"};

// Output folder as an absolute path without a trailing separator
std::filesystem::path output_path(const std::string& folder) {
  std::error_code error;
  std::filesystem::path out = std::filesystem::absolute(std::filesystem::path(folder), error).lexically_normal();
  if (!out.has_filename()) out = out.parent_path();
  if (error || !out.has_filename() || out == out.root_path()) throw InputError(folder + ":0: cannot use this as the output folder");
  return out;
}

}  // namespace

bool check_output_folder(const std::string& folder) {
  namespace fs = std::filesystem;
  fs::path out = output_path(folder);
  std::error_code error;
  if (!fs::exists(out, error)) return false;

  // Accept an existing folder only if it holds earlier results alone, since it is replaced as a whole
  if (!fs::is_directory(out, error)) throw InputError(folder + ":0: exists and is not a folder");
  for (const auto& entry : fs::directory_iterator(out, error)) {
    std::string name = entry.path().filename().string();
    if (!output_names.count(name) || !entry.is_regular_file())
      throw InputError(folder + ":0: the output folder holds '" + name +
                       "', which clutha did not write; give a new folder or one with clutha's own files only");
  }
  if (error) throw InputError(folder + ":0: cannot read the output folder: " + error.message());
  return true;
}

void write_outputs(const std::string& folder, const std::map<std::string, std::string>& files) {
  namespace fs = std::filesystem;
  std::error_code error;
  bool exists = check_output_folder(folder);
  fs::path out = output_path(folder);

  // Write everything into a hidden folder beside the output folder
  fs::path parent = out.parent_path();
  fs::create_directories(parent, error);
  if (error) throw InputError(parent.string() + ":0: cannot create folder: " + error.message());
  std::string suffix = ".clutha-" + std::to_string(getpid());
  fs::path work = parent / ("." + out.filename().string() + suffix);
  fs::remove_all(work, error);
  auto abandon = [&](const std::string& where, const std::string& reason) {
    std::error_code ignored;
    fs::remove_all(work, ignored);
    throw InputError(where + ":0: " + reason);
  };
  if (!fs::create_directory(work, error)) abandon(work.string(), "cannot create folder: " + error.message());
  for (const auto& [name, text] : files) {
    fs::path path = work / name;
    std::ofstream file(path, std::ios::binary);
    file << text;
    file.close();
    if (!file) abandon((out / name).string(), "cannot write file");
  }

  // Move the finished folder into place
  if (!exists) {
    fs::rename(work, out, error);
    if (error) abandon(folder, "cannot move the results into place: " + error.message());
    return;
  }
  fs::path old = parent / ("." + out.filename().string() + suffix + "-old");
  fs::remove(old, error);
  fs::rename(out, old, error);
  if (error) abandon(folder, "cannot move the earlier results aside: " + error.message());
  fs::rename(work, out, error);
  if (error) {
    std::error_code ignored;
    fs::rename(old, out, ignored);
    abandon(folder, "cannot move the results into place: " + error.message());
  }

  // Remove the earlier results; anything that appeared meanwhile stays in the hidden folder
  for (const auto& name : output_names) fs::remove(old / name, error);
  fs::remove(old, error);
}

}  // namespace clutha
