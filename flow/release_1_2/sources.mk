# ---------------------------------------------------------------------------
# sources.mk    Release 1.2 sources: the 1.1 patch, then the 1.2 patch
# ---------------------------------------------------------------------------

# rtl/, tb/, model/ and tests/ keep release 1.0 and the 1.1 patch keeps
# release 1.1, so both patches apply in order to a copy.
SRC12_PATCH  := eco/release_1_2.patch
SRC12        := $(BUILD)/src_1_2
SRC12_RTL     = $(SRC12)/rtl/gv_pkg.sv $(filter-out $(SRC12)/rtl/gv_pkg.sv,$(sort $(wildcard $(SRC12)/rtl/*.sv)))

.PHONY: sources-1-2 check-model-1-2

sources-1-2: $(SRC12)/applied.stamp

$(SRC12)/source.stamp: $(ECO_PATCH) $(SRC12_PATCH) $(ECO_SOURCES) FORCE
	$(call stamp,synth,sources 1.2)

# The sources are patched in a scratch folder and copied over only where
# they changed, so that a file keeps its date while its content stays. The
# stamps hold the hash of every patched file and of the RTL alone, so that
# each stage follows the content of what it reads.
$(SRC12)/applied.stamp $(SRC12)/rtl.stamp &: $(SRC12)/source.stamp
	rm -rf $(SRC12).new
	mkdir -p $(SRC12).new $(SRC12)
	cp -r rtl tb model tests $(SRC12).new/
	patch -d $(SRC12).new -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH) > $(SRC12)/patch.log
	patch -d $(SRC12).new -p1 --no-backup-if-mismatch --forward < $(SRC12_PATCH) >> $(SRC12)/patch.log
	@grep -c '^patching file' $(SRC12)/patch.log | sed 's/$$/ files patched/'
	@cd $(SRC12) && for file in $$(find rtl tb model tests -type f 2>/dev/null); do \
	  test -f ../$(notdir $(SRC12)).new/$$file || rm -f $$file; done
	@cd $(SRC12).new && for file in $$(find rtl tb model tests -type f); do \
	  cmp -s $$file ../$(notdir $(SRC12))/$$file || { mkdir -p ../$(notdir $(SRC12))/$$(dirname $$file); \
	  cp $$file ../$(notdir $(SRC12))/$$file; echo "changed: $$file"; }; done
	rm -rf $(SRC12).new
	cd $(SRC12) && find rtl tb model tests -type f | LC_ALL=C sort | xargs sha256sum > applied.stamp.new
	cd $(SRC12) && grep ' rtl/' applied.stamp.new > rtl.stamp
	mv -f $(SRC12)/applied.stamp.new $(SRC12)/applied.stamp

check-model-1-2: $(SRC12)/applied.stamp
	python3 -B -m unittest discover --start-directory $(SRC12)/model --pattern test_model.py
