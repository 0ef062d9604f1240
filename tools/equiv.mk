# ---------------------------------------------------------------------------
# equiv.mk : eqcheck of a level's last netlist against its RTL
# ---------------------------------------------------------------------------

EQCHECK       := eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600
EQUIV_EXPECT  ?= equivalent

# The reference is the RTL as gatesyn reads it, with the boxes' ports in
# ref.v.boxes. eqcheck refuses inputs in its working folder and paths
# through a symbolic link, so it runs in the resolved folder with the
# reference and the netlist copy one folder below.
# --all-boxes keeps macros and pads that nothing reads, such as those of the
# scan outputs, because the layout keeps them too.
# Only exit 0 passes. EQUIV_EXPECT = difference turns this round for a
# planted fault, which must end in exit 1.
# Pins given as TIED (INSTANCE/PIN=VALUE) are tied in the netlist copy, and
# the input pads given as PADS pass their pad pin through in both designs.
# $(call run_equiv,TOP,FILES,NETLIST,DIR,CLOCKS,HELD,ADDED_PORTS,BOXES,LIBS,TIED,PADS)
define run_equiv
rm -rf $(4)
mkdir -p $(4)/in
$(GATESYN) ref --top $(1) $(foreach lib,$(9),--lib $(lib)) $(foreach box,$(8),--blackbox $(box)) \
  $(foreach port,$(7),--remove-port $(port)) --all-boxes --threads $(EQUIV_THREADS) \
  --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 || (tail -20 $(4)/ref.log; exit 1)
python3 tools/equiv_job.py prepare --top $(1) --netlist $(3) --dir $(4) \
  --clocks '$(5)' --held '$(6)' --added-ports '$(7)' --libs '$(9)' --tied '$(10)' --passed-pads '$(11)' \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
cd $$(realpath $(4)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; \
  python3 $(CURDIR)/tools/equiv_job.py summary --dir . --exit $$? --expect $(EQUIV_EXPECT); }
endef
