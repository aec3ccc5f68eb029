# ============================================================================
# targets_tools.mk : simulator and equivalence commands of the targets
# ============================================================================

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_WALL_S ?= 1800

# $(call equiv_reference,LEVEL,DIR) writes DIR/in/ref.v and its box ports
# from the RTL of the level, without the scan outputs
equiv_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) \
  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out --threads $(CHECK_THREADS) \
  -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(EQUIV_RTL_$(1))

# $(call equiv_job,LEVEL,DIR,NETLIST) copies the netlist without the scan
# outputs and writes the job file
equiv_job = $(PYTHON) $(TOOLS_DIR)/equiv/prepare.py --top $(1) --netlist $(3) \
  --netlist-out $(2)/in/netlist.v --reference $(2)/in/ref.v --job $(2)/job.yaml \
  --remove-port scan_out $(addprefix --box-pin ,$(EQUIV_BOX_PINS_$(1))) \
  $(addprefix --lib ,$(EQUIV_LIBS_$(1))) --clock clk_px --constant 'scan_en: 0' \
  --hints in/stages --wall $(EQUIV_WALL_S) --threads $(CHECK_THREADS)

# Run from the job's own folder, which must be a real path
EQUIV_RUN = $(EQUIV_TOOL) --config job.yaml

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_SEED ?= 1

# $(call scan_sim,DIR,LEVEL) runs the shift bench on DIR/files.f
scan_sim = $(SIM_TOOL) sim -f $(1)/files.f --top scan_shift_tb +define+SCAN_TOP=$(2) \
  --seed $(SCAN_SEED) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  $$(cat $(1)/chains.args) > $(1)/scan.log 2>&1
