VDS_A1_RTL_SOURCE ?= $(VDS_ROOT_DIR)/rtl
VDS_A1_RTL_PATCH ?= $(VDS_ROOT_DIR)/eco/a1/rtl.patch
VDS_A1_DIR ?= $(VDS_ROOT_DIR)/build/a1

.PHONY: a1-rtl a1-wake a1-test a1-bench-probe

# A hunk that needs an offset or fuzz fails as well, because the patch must
# meet the frozen A0 RTL line for line. Only the tile's sources may change.
a1-rtl:
	@rm -rf $(VDS_A1_DIR)/rtl && mkdir -p $(VDS_A1_DIR)/rtl
	@cp $(VDS_A1_RTL_SOURCE)/*.v $(VDS_A1_DIR)/rtl/
	@tile=$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VDS_ROOT_DIR)/designs/vds_tile.json); \
	  targets=$$(sed -n 's|^+++ b/||p' $(VDS_A1_RTL_PATCH)); \
	  [ -n "$$targets" ] || { echo "a1-rtl FAIL: $(VDS_A1_RTL_PATCH) changes no file"; exit 1; }; \
	  for file in $$targets; do \
	    case " $$tile " in *" $$file "*) ;; *) echo "a1-rtl FAIL: $$file is not a source of the tile"; exit 1 ;; esac; \
	  done
	@cd $(VDS_A1_DIR) && patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -r - < $(VDS_A1_RTL_PATCH) > rtl.patch.log 2>&1; \
	  status=$$?; cat rtl.patch.log; \
	  if [ $$status != 0 ] || grep -q '^Hunk' rtl.patch.log; then \
	    rm -rf rtl; echo "a1-rtl FAIL: $(VDS_A1_RTL_PATCH) does not apply cleanly to $(VDS_A1_RTL_SOURCE)"; exit 1; \
	  fi
	@echo "a1-rtl PASS: $(VDS_A1_DIR)/rtl"

# Wake of the root gate on the tile alone, also after the gate has closed
# inside an open batch, and the records and end-beat drops of a batch with one
# singleton.
# The requirement on the wake is two cycles.
VDS_A1_WAKE_LIMIT := 2
a1-wake: a1-rtl
	@bash $(VDS_ROOT_DIR)/eco/a1/wake.sh $(VDS_A1_DIR)/wake $(VDS_A1_DIR)/rtl $(VDS_A1_WAKE_LIMIT)

a1-test:
	bash $(VDS_ROOT_DIR)/tests/a1/run.sh

# the probe build on the A1 RTL with the A1 runs: the wake after every idle
# stretch and the gate closed inside an open batch
a1-bench-probe: a1-rtl
	bash $(VDS_ROOT_DIR)/scripts/bench_probe.sh $(VDS_A1_DIR)/bench_probe $(VDS_A1_DIR)/rtl design_a1.json
