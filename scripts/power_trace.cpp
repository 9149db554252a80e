// Bench run with a switching-activity window

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_cov.h>

#include "Vfocsani_tb.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
  const std::string match = context.commandArgsPlusMatch(name.c_str());
  if (match.empty()) {
    return "";
  }
  return match.substr(name.size() + 1);
}

// The toggle counters stand in for a waveform trace, which the simulator
// cannot build for this bench. They are zeroed where the window opens and
// written where it closes.
int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  const std::unique_ptr<Vfocsani_tb> top{new Vfocsani_tb{context.get()}};

  // Window in ns from the plusargs, in the context's ps
  const std::string path = plusarg(*context, "toggles=");
  const std::string start_text = plusarg(*context, "window_start_ns=");
  const std::string end_text = plusarg(*context, "window_end_ns=");
  const bool counting = !path.empty();
  if (counting && (start_text.empty() || end_text.empty())) {
    std::fprintf(stderr, "power run: +toggles needs +window_start_ns and +window_end_ns\n");
    return 2;
  }
  const uint64_t start = counting ? std::strtoull(start_text.c_str(), nullptr, 10) * 1000 : 0;
  const uint64_t end = counting ? std::strtoull(end_text.c_str(), nullptr, 10) * 1000 : 0;

  bool opened = false;
  bool closed = !counting;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();

    // Open at the first time step in the window, close at the first after it
    if (!closed && !opened && now >= start) {
      context->coveragep()->zero();
      opened = true;
      std::printf("WINDOW open_ps %llu\n", static_cast<unsigned long long>(now));
    }
    if (!closed && opened && now >= end) {
      context->coveragep()->write(path.c_str());
      closed = true;
      std::printf("WINDOW close_ps %llu\n", static_cast<unsigned long long>(now));
    }

    if (!top->eventsPending()) {
      break;
    }
    context->time(top->nextTimeSlot());
  }

  top->final();
  if (!closed) {
    std::printf("power run: the run ended inside the window\n");
    return 1;
  }
  return 0;
}
