// Toggle counter for the idle-power windows

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include <unistd.h>

#include <verilated.h>
#include <verilated_syms.h>

#include "Vbench.h"

namespace {

const char* const mark_names[] = {"workload_start_ns", "workload_end_ns", "idle_start_ns", "idle_end_ns"};
const int mark_count = 4;
const uint32_t chunk_bits = 4096;
std::vector<int> marks_printed;

// One probe word of the design: where it lives and the net name of each bit
struct Word {
  const uint32_t* data;
  std::string names[32];
};

struct Snapshot {
  uint64_t time = 0;
  std::vector<uint32_t> toggles;
  std::vector<uint64_t> high;
};

// Samples every net of the netlists after each time step. Glitches inside a
// time step are not seen, as in a zero-delay simulation.
class ProbeCounter {
 public:
  bool attach(const std::string& map_file, std::string& error) {
    std::map<std::string, std::vector<std::string>> names;
    std::ifstream input(map_file);
    std::string line;
    while (std::getline(input, line)) {
      std::istringstream fields(line);
      std::string module, name;
      size_t index;
      if (!(fields >> module >> index >> name)) {
        error = "cannot read " + map_file + ": " + line;
        return false;
      }
      auto& list = names[module];
      if (index != list.size()) {
        error = "bits out of order in " + map_file;
        return false;
      }
      list.push_back(name);
    }
    if (names.empty()) {
      error = "no nets in " + map_file;
      return false;
    }

    std::map<std::string, size_t> instances;
    std::string seen;
    for (const auto& entry : *Verilated::scopeNameMap()) {
      const VerilatedScope* scope = entry.second;
      const std::string full = scope->name();
      if (scope->varFind("activity_probe_0")) seen += " " + full;
      const size_t at = full.find("dqrx_tb.dut");
      if (at == std::string::npos || !scope->varsp()) continue;
      // The scopes carry no module name, so the probes' owner comes from
      // the path: the design itself, or one of its partitions.
      const std::string below = full.substr(at + std::strlen("dqrx_tb.dut"));
      std::string module;
      std::string prefix;
      if (below.empty()) {
        module = "dqrx_top";
      } else if (below.size() == 6 && below.compare(0, 5, ".u_ch") == 0) {
        module = "dqrx_channel";
        prefix = below.substr(1) + "/";
      } else {
        continue;
      }
      const auto known = names.find(module);
      if (known == names.end()) continue;
      const auto& list = known->second;
      const size_t chunks = (list.size() + chunk_bits - 1) / chunk_bits;
      for (size_t chunk = 0; chunk < chunks; ++chunk) {
        const std::string var_name = "activity_probe_" + std::to_string(chunk);
        const VerilatedVar* var = scope->varFind(var_name.c_str());
        if (!var || var->entBits() != chunk_bits) {
          error = "scope " + full + " has no probe " + var_name + " of " + std::to_string(chunk_bits) + " bits";
          return false;
        }
        const uint32_t* data = static_cast<const uint32_t*>(var->datap());
        for (uint32_t offset = 0; offset < chunk_bits / 32; ++offset) {
          Word word;
          word.data = data + offset;
          for (uint32_t bit = 0; bit < 32; ++bit) {
            const size_t index = chunk * chunk_bits + offset * 32 + bit;
            if (index < list.size()) word.names[bit] = prefix + list[index];
          }
          words_.push_back(std::move(word));
        }
      }
      ++instances[module];
    }
    if (instances["dqrx_top"] != 1 || instances["dqrx_channel"] != 4) {
      error = "expected the probes of dqrx_top once and of dqrx_channel four times, found them in" + seen;
      return false;
    }
    last_.assign(words_.size(), 0);
    toggles_.assign(words_.size() * 32, 0);
    high_.assign(words_.size() * 32, 0);
    rose_.assign(words_.size() * 32, 0);
    return true;
  }

  void start(uint64_t now) {
    for (size_t word = 0; word < words_.size(); ++word) {
      last_[word] = *words_[word].data;
      for (uint32_t bit = 0; bit < 32; ++bit) rose_[word * 32 + bit] = now;
    }
  }

  void sample(uint64_t now) {
    for (size_t word = 0; word < words_.size(); ++word) {
      const uint32_t value = *words_[word].data;
      uint32_t changed = value ^ last_[word];
      if (!changed) continue;
      last_[word] = value;
      while (changed) {
        const uint32_t bit = static_cast<uint32_t>(__builtin_ctz(changed));
        changed &= changed - 1;
        const size_t index = word * 32 + bit;
        ++toggles_[index];
        if ((value >> bit) & 1U) {
          rose_[index] = now;
        } else {
          high_[index] += now - rose_[index];
        }
      }
    }
  }

  Snapshot snapshot(uint64_t now) const {
    Snapshot taken;
    taken.time = now;
    taken.toggles = toggles_;
    taken.high = high_;
    for (size_t word = 0; word < words_.size(); ++word) {
      for (uint32_t bit = 0; bit < 32; ++bit) {
        if ((last_[word] >> bit) & 1U) taken.high[word * 32 + bit] += now - rose_[word * 32 + bit];
      }
    }
    return taken;
  }

  // Write one window: its times, then toggles, time at 1 (ps) and name of each net bit
  bool write(const std::string& file, const Snapshot& from, const Snapshot& to) const {
    FILE* out = std::fopen(file.c_str(), "w");
    if (!out) return false;
    std::fprintf(out, "window %llu %llu\n", static_cast<unsigned long long>(from.time),
                 static_cast<unsigned long long>(to.time));
    for (size_t word = 0; word < words_.size(); ++word) {
      for (uint32_t bit = 0; bit < 32; ++bit) {
        const std::string& name = words_[word].names[bit];
        if (name.empty()) continue;
        const size_t index = word * 32 + bit;
        std::fprintf(out, "%u %llu %s\n", to.toggles[index] - from.toggles[index],
                     static_cast<unsigned long long>(to.high[index] - from.high[index]), name.c_str());
      }
    }
    return std::fclose(out) == 0;
  }

  size_t bits() const {
    size_t count = 0;
    for (const Word& word : words_) {
      for (const std::string& name : word.names) count += !name.empty();
    }
    return count;
  }

 private:
  std::vector<Word> words_;
  std::vector<uint32_t> last_;
  std::vector<uint32_t> toggles_;
  std::vector<uint64_t> high_;
  std::vector<uint64_t> rose_;
};

std::string plusarg(VerilatedContext* context, const char* name) {
  const std::string prefix = std::string("+") + name + "=";
  const std::string match = context->commandArgsPlusMatch((std::string(name) + "=").c_str());
  return match.compare(0, prefix.size(), prefix) == 0 ? match.substr(prefix.size()) : "";
}

// Every line that the bench prints passes here, because standard output is
// replaced by this stream, so each window mark is taken at the simulation
// time at which the bench prints it.
ssize_t bench_output(void*, const char* buffer, size_t size) {
  static std::string pending;
  size_t written = 0;
  while (written < size) {
    const ssize_t count = ::write(1, buffer + written, size - written);
    if (count <= 0) break;
    written += static_cast<size_t>(count);
  }
  pending.append(buffer, size);
  size_t end;
  while ((end = pending.find('\n')) != std::string::npos) {
    const std::string line = pending.substr(0, end);
    pending.erase(0, end + 1);
    for (int mark = 0; mark < mark_count; ++mark) {
      const std::string prefix = std::string("FIGURE ") + mark_names[mark] + " ";
      if (line.compare(0, prefix.size(), prefix) == 0) marks_printed.push_back(mark);
    }
  }
  return static_cast<ssize_t>(size);
}

}  // namespace

int main(int argc, char** argv) {
  cookie_io_functions_t hooks = {nullptr, bench_output, nullptr, nullptr};
  FILE* hooked = fopencookie(nullptr, "w", hooks);
  if (!hooked) return 2;
  setvbuf(hooked, nullptr, _IOLBF, 0);
  stdout = hooked;

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto model = std::make_unique<Vbench>(context.get(), "TOP");

  const std::string out_dir = plusarg(context.get(), "activity_dir");
  const std::string map_file = plusarg(context.get(), "probe_map");
  if (out_dir.empty() || map_file.empty()) {
    std::printf("COUNTER ERROR give +activity_dir= and +probe_map=\n");
    return 2;
  }
  ProbeCounter counter;
  std::string error;
  if (!counter.attach(map_file, error)) {
    std::printf("COUNTER ERROR %s\n", error.c_str());
    return 2;
  }
  std::printf("COUNTER probing %zu net bits\n", counter.bits());

  std::vector<Snapshot> snapshots;
  size_t marks_taken = 0;
  bool counting = false;
  bool done = false;
  while (!context->gotFinish()) {
    model->eval();
    const uint64_t now = context->time();
    if (counting) counter.sample(now);

    // Take a snapshot at each mark, in the order of the bench
    while (marks_taken < marks_printed.size()) {
      const int mark = marks_printed[marks_taken];
      if (mark != static_cast<int>(marks_taken) || marks_taken >= mark_count) {
        std::printf("COUNTER ERROR mark %s came out of order\n", mark_names[mark]);
        return 3;
      }
      if (mark == 0) {
        counter.start(now);
        counting = true;
      }
      snapshots.push_back(counter.snapshot(now));
      ++marks_taken;
      std::printf("COUNTER mark %s at %llu ps\n", mark_names[mark], static_cast<unsigned long long>(now));
      if (marks_taken == mark_count) {
        counting = false;
        const bool written = counter.write(out_dir + "/workload.act", snapshots[0], snapshots[1])
                             && counter.write(out_dir + "/idle.act", snapshots[2], snapshots[3]);
        if (!written) {
          std::printf("COUNTER ERROR cannot write the activity files in %s\n", out_dir.c_str());
          return 4;
        }
        std::printf("COUNTER wrote the workload and idle windows\n");
        done = true;
      }
    }
    std::fflush(stdout);

    if (!model->eventsPending()) break;
    context->time(model->nextTimeSlot());
  }
  model->final();
  if (!done) {
    std::printf("COUNTER ERROR the bench printed %zu of the %d window marks\n", marks_taken, mark_count);
    return 5;
  }
  return 0;
}
