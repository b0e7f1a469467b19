# ============================================================================
# spares.mk    spare cell check on the placed and the final layout
# ============================================================================

SPARE_LEFS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SPARE_REACH   := 200
SPARE_LEAST   := 500
SPARE_DIR     := $(CHECKS_DIR)/spares
SPARE_CHECK    = python3 scripts/check_spares.py $(addprefix --lef ,$(SPARE_LEFS)) \
                     --reach $(SPARE_REACH) --least $(SPARE_LEAST) \
                     --dense u_regs. --dense u_seq. --dense u_core_reset. --dense u_apb_reset.

.PHONY: spare-check spare-check-place spare-check-fault spare-check-used-fault

# The final layout, with every spare where placement fixed it
spare-check: $(FINAL_DIR)/pansharp.def $(PLACE_DIR)/4_place.def scripts/check_spares.py
	mkdir -p $(SPARE_DIR)
	$(SPARE_CHECK) --def $(FINAL_DIR)/pansharp.def --placed $(PLACE_DIR)/4_place.def \
	    --near u_regs. --near-reach 120 --report $(SPARE_DIR)/final.txt

spare-check-place: $(PLACE_DIR)/4_place.def scripts/check_spares.py
	mkdir -p $(SPARE_DIR)
	$(SPARE_CHECK) --def $(PLACE_DIR)/4_place.def --report $(SPARE_DIR)/place.txt

# The check must fail on a placement without every other group.
spare-check-fault: $(PLACE_DIR)/4_place.def scripts/check_spares.py scripts/thin_spares.py
	mkdir -p $(SPARE_DIR)
	python3 scripts/thin_spares.py $(PLACE_DIR)/4_place.def $(SPARE_DIR)/thinned.def
	if $(SPARE_CHECK) --def $(SPARE_DIR)/thinned.def > $(SPARE_DIR)/thinned.log 2>&1; then \
	    echo "FAIL  spare check passed a thinned placement, see $(SPARE_DIR)/thinned.log"; exit 1; fi
	grep -q "lie beyond $(SPARE_REACH) um" $(SPARE_DIR)/thinned.log \
	    || { echo "FAIL  spare check failed the thinned placement for another reason"; \
	         cat $(SPARE_DIR)/thinned.log; exit 1; }
	grep "^FAIL" $(SPARE_DIR)/thinned.log | head -3
	echo "pass  spare check fails on the thinned placement"

# The check must fail on a metal fix that takes every nand2 spare around the
# register unit, and on nothing else.
spare-check-used-fault: $(FINAL_DIR)/pansharp.def scripts/check_spares.py scripts/mark_spares_used.py
	mkdir -p $(SPARE_DIR)
	python3 scripts/mark_spares_used.py $(FINAL_DIR)/pansharp.def $(SPARE_DIR)/used.def \
	    --function nand2 --around u_regs. --radius 250
	if $(SPARE_CHECK) --def $(SPARE_DIR)/used.def > $(SPARE_DIR)/used.log 2>&1; then \
	    echo "FAIL  spare check passed a layout with the nand2 spares around u_regs used, see $(SPARE_DIR)/used.log"; \
	    exit 1; fi
	grep -q "lie beyond $(SPARE_REACH) um of a free spare nand2" $(SPARE_DIR)/used.log \
	    && grep -q "^FAIL  spares: 1 findings" $(SPARE_DIR)/used.log \
	    || { echo "FAIL  spare check failed the used spares for another reason"; \
	         cat $(SPARE_DIR)/used.log; exit 1; }
	grep "^used spare cells\|^FAIL" $(SPARE_DIR)/used.log
	echo "pass  spare check fails with the nand2 spares around u_regs used"
