# Synthesis, place and route, simulation and equivalence are run from here alone.
SYNTHESIS  ?= gatesyn
LAYOUT     ?= laypnr
EQUIVALENCE ?= eqcheck

# $(call synthesize,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# $(call prove,FOLDER,LIBERTY): the job runs in the folder's real path, with its inputs one folder below
prove = sed 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(2),'$(lib)')))|' tools/equivalence.yaml > $(1)/eq/job.yaml && \
  cd "$$(realpath $(1))" && $(EQUIVALENCE) --config eq/job.yaml > eq/run.log 2>&1 || { tail -30 eq/run.log; exit 1; }

comma := ,
space := $(subst ,, )

# Limits of the layout tool's tree builder, which spends skew on timing unless it is bounded, and the procedures
# that the layout scripts call for its own commands.
export CTS_LIMITS   := -max_skew 0 -max_slew 50
export LAYOUT_HOOKS := tools/layout_hooks.tcl
