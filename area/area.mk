# Area study: release 1.1 with a shared third entry in the crossbar queues

AREA_BUILD := build/area
AREA_SOURCE := $(AREA_BUILD)/src
AREA_SETTINGS := FLOW_BUILD=$(AREA_BUILD)/flow 'FLOW_RTL=$(AREA_SOURCE)/rtl/*.v'

.PHONY: area-source area-synth area-bench

# Patch a copy of the frozen RTL and testbench as release 1.1 does, apply the
# study's patches and put its own modules over the copy. Files whose content
# is unchanged keep their dates.
area-source:
	@rm -rf $(AREA_BUILD)/src.new
	@mkdir -p $(AREA_BUILD)/src.new
	@cp -r rtl tb $(AREA_BUILD)/src.new/
	@for patch in $(ECO_PATCHES) $(sort $(wildcard area/*.patch)); do \
		echo "area: applying $$patch"; \
		patch -s -p1 -d $(AREA_BUILD)/src.new < $$patch || exit 1; \
	done
	@cp area/rtl/*.v $(AREA_BUILD)/src.new/rtl/
	@mkdir -p $(AREA_SOURCE)
	@rsync -rc --delete $(AREA_BUILD)/src.new/ $(AREA_SOURCE)/
	@rm -rf $(AREA_BUILD)/src.new

# Synthesize the study's RTL with release 1.0's script and settings
area-synth: area-source
	$(MAKE) --no-print-directory $(AREA_SETTINGS) synth

# Run release 1.1's bench on the study's RTL through release 1.1's sign-off
# configuration, with the design file and name pointed at the study
area-bench: area-source
	sed -e 's#build/eco/src/rtl/credit_queue.v#build/area/src/rtl/credit_pool.v",\n    "build/area/src/rtl/credit_queue.v#' \
		-e 's#build/eco/src#build/area/src#' eco/design.json > $(AREA_BUILD)/design.json
	sed -e '/^include = /c include = "signoff/stage2_checker.limits.toml"' \
		-e '/^name = "stage2_checker-eco"/c name = "stage2_checker-area"' \
		-e '/^design = /c design = "$(AREA_BUILD)/design.json"' \
		-e 's#^flow = .*#flow = "$(AREA_BUILD)/flow"#' \
		-e '/^# Hand-off views/,$$d' $(ECO_CONFIG) > $(AREA_BUILD)/stage2_checker_area.toml
	signoff run $(AREA_BUILD)/stage2_checker_area.toml --only design,bench --out build/signoff/area_bench
