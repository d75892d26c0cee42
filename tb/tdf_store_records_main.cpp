#include <memory>

#include "verilated.h"
#include "Vbench.h"

// The bench ends a failed run with $fatal, which would abort before the checker's final
// block. A context that does not stop on errors lets it print its counts all the same.
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->fatalOnError(false);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    return context->gotError() || !context->gotFinish() ? 1 : 0;
}
