# static IR drop with the planned macro power at full activity added to every macro, on each level's routed
# layout, by a configuration of its own that runs the IR check alone. the level's own run keeps the workload's
# power for its goal
IR_LEVELS := orrville_hmb_1100mhz orrville_hmb_eco2 orrville_hmb_compact orrville_hmb_wide
IR_CORES ?= 4

.PHONY: signoff-ir $(addprefix signoff-ir-,$(IR_LEVELS))

signoff-ir: $(addprefix signoff-ir-,$(IR_LEVELS))

$(addprefix signoff-ir-,$(IR_LEVELS)): signoff-ir-%:
	signoff run signoff/$*_ir.toml -j $(IR_CORES) --only ir --out build/signoff-ir/$* > build/signoff-ir-$*.log 2>&1 \
	  || { tail -n 20 build/signoff-ir-$*.log; exit 1; }
	grep -E '^(PASS|FAIL|figures|SIGNOFF)' build/signoff-ir-$*.log
