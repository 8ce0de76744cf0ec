# read by the make that verilator runs for the top testbench, after the makefile that verilator writes

# the straight-line parts of the initial blocks run once, at time zero, yet the case loader among them is a
# single function of about 180,000 lines with every call inlined, on which gcc spends eight minutes at -O2, so
# the files that hold nothing else are compiled as slow code
TB_ONCE_OBJS := $(patsubst %.cpp,%.o,$(shell for file in $(addsuffix .cpp,$(VM_CLASSES_FAST)); do \
  functions=$$(grep -c '^[A-Za-z].* {$$' $$file); \
  test $$functions -gt 0 && test $$functions -eq $$(grep -c '^void [A-Za-z0-9_]*___eval_initial__' $$file) \
  && echo $$file; done))

# a verilator whose output no longer matches the pattern would quietly bring back the eight-minute build
ifeq ($(strip $(TB_ONCE_OBJS)),)
$(error compile.mk found no file of run-once initial code among $(VM_CLASSES_FAST))
endif

$(TB_ONCE_OBJS): override OPT_FAST = $(OPT_SLOW)
$(TB_ONCE_OBJS): VK_PCH_I_FAST = $(VK_PCH_I_SLOW)
$(TB_ONCE_OBJS): $(VK_PCH_H).slow.gch
