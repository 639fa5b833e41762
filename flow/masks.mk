# release 1.4's changed masks against release 1.3
DEC_HELD_MASKS ?= Metal1 Via1 Metal2 Via2 Metal3
DEC_HELD_MASK_START ?= build/$(DESIGN)_spares/final.gds
DEC_HELD_MASK_GDS ?= build/$(DESIGN)_dec_held/final.gds
DEC_HELD_MASK_REPORT ?= build/$(DESIGN)_dec_held/views/$(DESIGN)_changed_masks.txt
DEC_HELD_MASK_BAD ?= build/checks/masks_bad
DEC_HELD_MASK_NAMES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
DEC_HELD_MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
DEC_HELD_MASK_THREADS ?= 4

dec_held_mask_diff = $(DEC_HELD_MASK_PYTHON) flow/mask_diff.py --start $(DEC_HELD_MASK_START) --changed $(1) \
	--top $(DESIGN) --layers $(DEC_HELD_MASK_NAMES) --allowed "$(DEC_HELD_MASKS)" --output $(2) \
	--threads $(DEC_HELD_MASK_THREADS)

.PHONY: dec-held-masks dec-held-masks-bad

dec-held-masks:
	mkdir -p $(dir $(DEC_HELD_MASK_REPORT))
	$(call dec_held_mask_diff,$(DEC_HELD_MASK_GDS),$(DEC_HELD_MASK_REPORT))

# the check must fail on a copy with one cell moved, and for that reason:
# exit 1 with Activ or GatPoly changed in the report; a file it cannot read
# exits 2, and a crash leaves no report
dec-held-masks-bad:
	mkdir -p $(DEC_HELD_MASK_BAD)
	rm -f $(DEC_HELD_MASK_BAD)/final.gds $(DEC_HELD_MASK_BAD)/$(DESIGN)_changed_masks.txt
	$(DEC_HELD_MASK_PYTHON) flow/mask_diff_bad.py --gds $(DEC_HELD_MASK_GDS) --top $(DESIGN) \
		--layers $(DEC_HELD_MASK_NAMES) --output $(DEC_HELD_MASK_BAD)/final.gds
	@status=0; $(call dec_held_mask_diff,$(DEC_HELD_MASK_BAD)/final.gds,$(DEC_HELD_MASK_BAD)/$(DESIGN)_changed_masks.txt) \
		> $(DEC_HELD_MASK_BAD)/mask_diff.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
		tail -n 5 $(DEC_HELD_MASK_BAD)/mask_diff.log; \
		echo "the mask check on the moved cell exited with $$status, not with the failure it must give"; exit 1; \
	fi; \
	if ! grep -Eq '^mask +(Activ|GatPoly) +changed' $(DEC_HELD_MASK_BAD)/$(DESIGN)_changed_masks.txt; then \
		echo "the mask check failed on the moved cell, but shows no change on Activ or GatPoly"; exit 1; \
	fi; \
	grep '^verdict' $(DEC_HELD_MASK_BAD)/$(DESIGN)_changed_masks.txt; \
	echo "the mask check fails on the moved cell, as it must"
