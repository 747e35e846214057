# Equivalence of the RTL with release 1.0 at the top's ports, and its bad input.
# The gold is release 1.0's RTL with the later repairs in repairs.patch, which
# change the function at the ports, so that every other change since release
# 1.0 is proved to keep it. The bad input uses refused from scripts/checks.mk.

EQY ?= eqy
EQUIV_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# Release 1.0 is commit 35132ea.
EQUIV_GOLD ?= 35132ea

equiv_build := build/equiv_1_0
equiv_config := $(CURDIR)/tests/equiv_1_0/chasm_asrc.eqy
equiv_lib := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

.PHONY: equiv-1-0 equiv-1-0-gold bad-equiv-1-0

# Release sources, taken from git afresh, with the repairs. A patch that does
# not apply exactly fails the target.
equiv-1-0-gold:
	rm -rf $(equiv_build)/gold
	mkdir -p $(equiv_build)/gold
	git archive $(EQUIV_GOLD) rtl | tar -x -C $(equiv_build)/gold
	patch -d $(equiv_build)/gold -p1 -F0 -N -s --batch --no-backup-if-mismatch -i $(CURDIR)/tests/equiv_1_0/repairs.patch

# $(call equiv_folder,NAME,GATE): run folder NAME whose gate is the rtl/ in GATE
define equiv_folder
	rm -rf $(equiv_build)/$(1)
	mkdir -p $(equiv_build)/$(1)
	ln -s ../gold $(equiv_build)/$(1)/gold
	ln -s $(2) $(equiv_build)/$(1)/gate
	ln -s $(equiv_lib) $(equiv_build)/$(1)/kit_cells.lib
endef

equiv_run = (cd $(equiv_build)/$(1) && $(EQY) -f -j $(EQUIV_JOBS) -d work $(equiv_config))

# EQY fails unless every partition is proved, so an undecided one fails too.
equiv-1-0: equiv-1-0-gold
	$(call equiv_folder,check,$(CURDIR))
	$(call equiv_run,check) > $(equiv_build)/check/eqy.log 2>&1 || { tail -20 $(equiv_build)/check/eqy.log; exit 1; }
	grep -q 'DONE (PASS' $(equiv_build)/check/eqy.log
	echo "equiv-1-0: $$(grep -c 'Proved equivalence' $(equiv_build)/check/eqy.log) partitions proved against $(EQUIV_GOLD)"

# The register file with the valid bit of a DRIFT_TARGET write taken from
# bit 30 instead of 31
equiv_bad := $(equiv_build)/bad_gate

bad-equiv-1-0: equiv-1-0-gold
	rm -rf $(equiv_bad)
	mkdir -p $(equiv_bad)
	cp -r rtl $(equiv_bad)/
	sed -f tests/cases/checks/equiv_target_bit.sed rtl/asrc_regs.sv > $(equiv_bad)/rtl/asrc_regs.sv
	! cmp -s rtl/asrc_regs.sv $(equiv_bad)/rtl/asrc_regs.sv
	$(call equiv_folder,bad,$(CURDIR)/$(equiv_bad))
	$(call refused,equiv-target-bit,partitions not equivalent,$(call equiv_run,bad))
