CDC_BUILD := $(BUILD)/cdc

CI_TARGETS += cdc-check cdc-check-planted

.PHONY: cdc-check cdc-check-planted

cdc-check:
	$(PYTHON) flow/cdc_check.py --build $(CDC_BUILD)

# every plant below must fail the check with the message it names, which the unchanged copy does not print
cdc-check-planted:
	@set -e; root=$(CDC_BUILD)/planted; rm -rf $$root; mkdir -p $$root/flow $$root/constraints; \
	cp -r rtl $$root/; cp flow/lut4_blackbox.v $$root/flow/; cp constraints/cdc_rules.tsv $$root/constraints/; \
	$(PYTHON) flow/cdc_check.py --root $$root --build $$root/base > $$root/base.log 2>&1 || true; \
	grep -q '^cdc-check: .* endpoint bits' $$root/base.log || { cat $$root/base.log; exit 1; }; \
	count=0; \
	plant() { \
	    file=$$1; edit=$$2; message=$$3; shift 3; \
	    if grep -q -F -- "$$message" $$root/base.log; then \
	        echo "cdc-check-planted: the unchanged copy already prints '$$message'"; exit 1; fi; \
	    cp $$root/$$file $$root/keep; sed -i "$$edit" $$root/$$file; \
	    if cmp -s $$root/$$file $$root/keep; then echo "cdc-check-planted: '$$edit' changed nothing in $$file"; exit 1; fi; \
	    if out=$$($(PYTHON) flow/cdc_check.py --root $$root --build $$root/run "$$@" 2>&1); then \
	        echo "cdc-check-planted: $$file with '$$edit' passed the check"; exit 1; fi; \
	    echo "$$out" | grep -q -F -- "$$message" || { \
	        echo "cdc-check-planted: $$file with '$$edit' failed without '$$message'"; echo "$$out"; exit 1; }; \
	    mv $$root/keep $$root/$$file; count=$$((count + 1)); \
	}; \
	plant rtl/host/sync_bit.sv 's/q    <= meta;/q    <= meta | q;/' \
	    'has logic ($$or) between the first and second flops'; \
	plant rtl/timebase/timebase.sv 's/lost_meta       <= clock_lost;/lost_meta       <= clock_lost \&\& !pps_sync;/' \
	    'has logic between supervisor.timing_lost and the first flop'; \
	plant rtl/transient/transient_fifo.sv 's/\.d(write_gray), \.q(write_seen_gray)/.d(write_bin), .q(write_seen_gray)/' \
	    'which is not transient.core.fifo.write_gray*'; \
	plant rtl/host/cdc_reg_target.sv "s/^        reg_rd <= 1'b0;/&\n        reg_wdata <= x_wdata;/" \
	    'follows host.bridge.dp_source.x_wdata[0] in every cycle'; \
	plant rtl/host/cdc_reg_source.sv 's/^    always_ff @(posedge clk) begin/&\n        x_wdata <= wdata;/' \
	    'takes host.bridge.dp_source.x_wdata[0], which is loaded in every cycle'; \
	plant rtl/supervisor/freq_meter.sv 's/@(posedge meas_clk or/@(posedge (meas_clk \&\& !divider_rst) or/' \
	    'unknown clock at $$adff CLK'; \
	plant constraints/cdc_rules.tsv 's/^\(transient\.core\.fifo\.write_crossing\.meta\*\tclk_dp\t\)gray/\1sync/' \
	    'multi-bit: transient.core.fifo.write_gray[0:9] is taken into clk_hr' --netlist $$root/base/cdc.json; \
	plant constraints/cdc_rules.tsv 's/^\(ring\.g_side\*\.sequencer\.realign_sync_i\.meta\t.*\t\)before\t/\1-\t/' \
	    'has logic between ring.g_side[0].capture.core.reader.frame_error' --netlist $$root/base/cdc.json; \
	plant constraints/cdc_rules.tsv '/^time_base\.pps_meta\t/d' \
	    'time_base.pps_meta (no row for async into clk_dp) takes pps' --netlist $$root/base/cdc.json; \
	plant constraints/cdc_rules.tsv '$$a registers.status_copy*\tclk_eth\tsync\t*\t-\t-' \
	    'registers.status_copy* from clk_eth matches no endpoint' --netlist $$root/base/cdc.json; \
	rm $$root/constraints/cdc_rules.tsv; \
	if $(PYTHON) flow/cdc_check.py --root $$root --netlist $$root/base/cdc.json > $$root/missing.log 2>&1; then \
	    echo "cdc-check-planted: a missing rule table passed the check"; exit 1; fi; \
	grep -q -F 'missing rule table' $$root/missing.log || { cat $$root/missing.log; exit 1; }; \
	echo "cdc-check-planted: $$((count + 1)) plants caught"
