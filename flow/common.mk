# Settings shared by the tile and top flows

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := build

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

# Liberty by threshold flavour and corner; the first flavour given sets flops and clock buffers
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

SS_LIBS := $(call vt_libs,LVT,SS) $(call vt_libs,SLVT,SS) $(call vt_libs,RVT,SS)
TT_LIBS := $(call vt_libs,LVT,TT) $(call vt_libs,SLVT,TT) $(call vt_libs,RVT,TT)
FF_LIBS := $(call vt_libs,LVT,FF) $(call vt_libs,SLVT,FF) $(call vt_libs,RVT,FF)
# Synthesis maps to LVT alone; RVT is read for the top's port driver that the constraints
# name, and barred.
SYNTH_LIBS := $(call vt_libs,LVT,SS) $(call vt_libs,RVT,SS)

# Cells kept out of synthesis. The x1p and xp sizes are barred as in the kit's own flow,
# to ease congestion. Flops without a scan twin are barred so that every flop can become
# an SDFH scan flop; scan flops come in by the flow, and clock gates only where the RTL
# instantiates them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* *_R

# Cells kept out of placement repair: RVT stays for later leakage recovery
REPAIR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICG* *_R

# threads, pinned to a fixed set of cores on the shared machine
THREADS ?= 6
CPUS ?= 9-14
PIN := taskset -c $(CPUS)

SIGNOFF ?= signoff

# A stage runs when the content of its inputs or its command changes, not their dates.
# $(call stage,NAME,FOLDER,INPUTS,LOG) COMMAND...
STAGE_RUNNER := $(ROOT)/flow/scripts/run_stage.sh
stage = $(STAGE_RUNNER) $(2)/stamps/$(1) "$(3)" $(4)

include $(ROOT)/tools/tools.mk
