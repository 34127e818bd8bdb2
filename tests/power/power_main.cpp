#include "verilated.h"
#include "Vcappadocia_rdo_tb.h"
#include "Vcappadocia_rdo_tb___024root.h"

#include <memory>

int main(int argc, char** argv, char**) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vcappadocia_rdo_tb> top{new Vcappadocia_rdo_tb{context.get(), ""}};

    // A value set by a process that resumes after a delay (the bench's clock)
    // does not always mark its trace group active, and the SAIF would then
    // miss its toggles. Every group is therefore compared at every dump.
    while (!context->gotFinish()) {
        top->eval_step();
        top->rootp->__Vm_traceActivity.fill(1);
        top->eval_end_step();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    context->statsPrintSummary();
    return 0;
}
