# folders of the partition, the base top and the ECO revision that hand-off, make signoff and the
# own checks read
PARTITION_DIR ?= build/txs_stream
BASE_DIR ?= build/txs_top
ECO_DIR ?= build/txs_top_eco

# the constraints of those folders
CONSTRAINTS_DIR ?= constraints

# the cores that make may use, in order; under taskset these are the ones that it allows
MACHINE_CORES := $(shell python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))')
ifeq ($(MACHINE_CORES),)
$(error no cores found for make)
endif
comma := ,
space := $(subst ,, )
core_set = $(subst $(space),$(comma),$(strip $(1)))
last_cores = $(wordlist $(shell echo $$(( $(words $(2)) > $(1) ? $(words $(2)) - $(1) + 1 : 1 ))),$(words $(2)),$(2))

# builds take the first eight cores, or all of a smaller machine; sign-off and the own timing
# checks take every core, simulations the last three and proofs the last two
build_cores := $(wordlist 1,8,$(MACHINE_CORES))
sim_cores := $(call last_cores,3,$(MACHINE_CORES))
formal_cores := $(call last_cores,2,$(MACHINE_CORES))
THREADS ?= $(words $(build_cores))
CORES ?= $(call core_set,$(build_cores))
SIGNOFF_CORES ?= $(call core_set,$(MACHINE_CORES))

# cores after the build's, for work beside it
side_cores := $(or $(wordlist 9,$(words $(MACHINE_CORES)),$(MACHINE_CORES)),$(MACHINE_CORES))
SIDE_CORES ?= $(call core_set,$(side_cores))
SIDE_THREADS ?= $(words $(side_cores))
SIM_CORES ?= $(call core_set,$(sim_cores))
FORMAL_CORES ?= $(call core_set,$(formal_cores))

# make signoff runs one step for every four cores: a sign-off run takes four (-j 4) and a build
# eight, while proofs and simulations stay on their own few
signoff_jobs := $(shell echo $$(( ($(words $(MACHINE_CORES)) + 3) / 4 )))
SIGNOFF_JOBS ?= $(signoff_jobs)
