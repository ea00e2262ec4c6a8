// Setup file
#include "setup.h"

#include <algorithm>

#include "util.h"

namespace clutha {

Setup read_setup(const std::string& path) {
  RecordFile file = read_record_file(path, "clutha-setup", 1);
  Setup setup;
  setup.path = path;
  int chains_line = 0, hold_line = 0, setup_line = 0, critical_line = 0, port_line = 0, last_line = 1;
  for (const auto& [line, f] : file.records) {
    last_line = line;
    const std::string& key = f[0];
    auto count = [&, line = line](size_t expected) {
      if (f.size() != expected)
        fail_at(path, line, "'" + key + "' needs " + std::to_string(expected - 1) + " fields, found " + std::to_string(f.size() - 1));
    };
    auto once = [&, line = line](int seen) {
      if (seen) fail_at(path, line, "second '" + key + "' record (first on line " + std::to_string(seen) + ")");
    };
    if (key == "chains") {
      count(2);
      once(chains_line);
      int64_t value = 0;
      if (!parse_int(f[1], value) || value <= 0 || value > 100000) fail_at(path, line, "bad chain count '" + f[1] + "'");
      setup.chains = static_cast<int>(value);
      chains_line = line;
      setup.chains_line = line;
    } else if (key == "scan_in" || key == "scan_out" || key == "test_clock") {
      count(2);
      Setup::Line& target = key == "scan_in" ? setup.scan_in : key == "scan_out" ? setup.scan_out : setup.test_clock;
      once(target.line);
      target = {line, f[1]};
    } else if (key == "register") {
      count(2);
      setup.registers.push_back({line, f[1]});
    } else if (key == "shift_value") {
      count(3);
      Setup::ShiftValue value;
      value.where = {line, f[1]};
      if (f[2] == "0") value.value = L0;
      else if (f[2] == "1") value.value = L1;
      else fail_at(path, line, "shift value must be 0 or 1, found '" + f[2] + "'");
      setup.shift_values.push_back(value);
    } else if (key == "scan_enable") {
      count(3);
      once(setup.scan_enable.line);
      setup.scan_enable = {line, f[1]};
      setup.scan_enable_pin = f[2];
    } else if (key == "hold_margin") {
      count(2);
      once(hold_line);
      if (!parse_double(f[1], setup.hold_margin)) fail_at(path, line, "bad hold margin '" + f[1] + "'");
      hold_line = line;
    } else if (key == "setup_margin") {
      count(2);
      once(setup_line);
      if (!parse_double(f[1], setup.setup_margin) || setup.setup_margin < 0)
        fail_at(path, line, "bad setup margin '" + f[1] + "'");
      setup_line = line;
    } else if (key == "port_links") {
      count(2);
      once(port_line);
      if (f[1] == "plan") setup.port_links_after_route = false;
      else if (f[1] == "after_route") setup.port_links_after_route = true;
      else fail_at(path, line, "port_links must be plan or after_route, found '" + f[1] + "'");
      port_line = line;
    } else if (key == "critical_launchers") {
      count(2);
      once(critical_line);
      int64_t value = 0;
      if (!parse_int(f[1], value) || value < 0 || value > 1000000) fail_at(path, line, "bad critical launcher count '" + f[1] + "'");
      setup.critical_launchers = static_cast<int>(value);
      critical_line = line;
    } else {
      fail_at(path, line, "unknown record '" + key + "'");
    }
  }
  auto require = [&](bool present, const char* keyword) {
    if (!present) fail_at(path, last_line, std::string("missing '") + keyword + "' record");
  };
  require(chains_line, "chains");
  require(setup.scan_in.line, "scan_in");
  require(setup.scan_out.line, "scan_out");
  require(setup.test_clock.line, "test_clock");
  require(!setup.registers.empty(), "register");
  require(!setup.shift_values.empty(), "shift_value");
  require(setup.scan_enable.line, "scan_enable");
  require(hold_line, "hold_margin");
  return setup;
}

void resolve_setup(Setup& setup, const Design& design) {
  const std::string& path = setup.path;

  // Sort the scan ports in natural order
  auto ports = [&](const Setup::Line& where, std::vector<int>& out) {
    for (size_t i = 0; i < design.ports.size(); ++i)
      if (pattern_match(where.pattern, design.ports[i].name)) out.push_back(static_cast<int>(i));
    if (out.empty()) fail_at(path, where.line, "pattern '" + where.pattern + "' matches no port");
    std::sort(out.begin(), out.end(), [&](int a, int b) { return natural_less(design.ports[a].name, design.ports[b].name); });
    if (static_cast<int>(out.size()) != setup.chains)
      fail_at(path, where.line, "pattern '" + where.pattern + "' matches " + std::to_string(out.size()) + " ports, but chains is " +
                                    std::to_string(setup.chains));
  };
  setup.scan_in_ports.clear();
  setup.scan_out_ports.clear();
  ports(setup.scan_in, setup.scan_in_ports);
  ports(setup.scan_out, setup.scan_out_ports);
  for (int port : setup.scan_in_ports)
    if (design.ports[port].direction == Direction::Output)
      fail_at(path, setup.scan_in.line, "scan-in port '" + design.ports[port].name + "' is an output");
  for (int port : setup.scan_out_ports)
    if (design.ports[port].direction == Direction::Input)
      fail_at(path, setup.scan_out.line, "scan-out port '" + design.ports[port].name + "' is an input");

  setup.test_clock_port = design.find_port(setup.test_clock.pattern);
  if (setup.test_clock_port < 0) fail_at(path, setup.test_clock.line, "test clock port '" + setup.test_clock.pattern + "' does not exist");

  // Mark the register members
  setup.register_member.assign(design.instances.size(), false);
  for (const auto& where : setup.registers) {
    bool any = false;
    for (size_t i = 0; i < design.instances.size(); ++i)
      if (pattern_match(where.pattern, design.instances[i].name)) {
        setup.register_member[i] = true;
        any = true;
      }
    if (!any) fail_at(path, where.line, "pattern '" + where.pattern + "' matches no instance");
  }
  auto members = [&](const Setup::Line& where) {
    std::vector<int> found;
    for (size_t i = 0; i < design.instances.size(); ++i)
      if (pattern_match(where.pattern, design.instances[i].name)) {
        if (!setup.register_member[i])
          fail_at(path, where.line, "pattern '" + where.pattern + "' matches '" + design.instances[i].name + "', which is not in the register");
        found.push_back(static_cast<int>(i));
      }
    if (found.empty()) fail_at(path, where.line, "pattern '" + where.pattern + "' matches no instance");
    return found;
  };
  for (auto& value : setup.shift_values) value.instances = members(value.where);

  // Find the scan-enable source
  std::vector<int> enable = members(setup.scan_enable);
  if (enable.size() != 1)
    fail_at(path, setup.scan_enable.line, "pattern '" + setup.scan_enable.pattern + "' matches " + std::to_string(enable.size()) +
                                              " instances; it must name one");
  setup.scan_enable_inst = enable[0];
  const Master& master = design.master_of(enable[0]);
  setup.scan_enable_pin_index = master.pin(setup.scan_enable_pin);
  if (setup.scan_enable_pin_index < 0 || master.pins[setup.scan_enable_pin_index].direction == Direction::Input)
    fail_at(path, setup.scan_enable.line, "master '" + master.name + "' has no output pin '" + setup.scan_enable_pin + "'");
  setup.scan_enable_net = design.instances[enable[0]].nets[setup.scan_enable_pin_index];
  if (setup.scan_enable_net < 0)
    fail_at(path, setup.scan_enable.line, "scan-enable pin '" + design.instances[enable[0]].name + "/" + setup.scan_enable_pin + "' is unconnected");
}

}  // namespace clutha
