# PIN LIST
# flow/pin_list.txt fixes every signal pin where the release 1.2 layout has it. It is remade
# only on request, from a layout DEF, and its first line names that layout by PIN_SOURCE_NAME
# (a release and its commit, such as "the release 1.2 layout, commit d1b58b3").
.PHONY: pin-list check-pins check-pins-bad

pin-list:
	@test -n "$(PIN_SOURCE_DEF)" -a -n "$(PIN_SOURCE_NAME)" \
		|| { echo "pin-list: give PIN_SOURCE_DEF=LAYOUT.def and PIN_SOURCE_NAME='the release R layout, commit C'"; exit 1; }
	python3 scripts/pin_list.py $(PIN_SOURCE_DEF) flow/pin_list.txt --source "$(PIN_SOURCE_NAME)"

# PIN CHECK
# Every signal pin of the layout against the list. PIN_DEF=$(FLOW_BUILD)/place.def checks the
# placed layout, and any other DEF can be given.
PIN_DEF ?= $(FLOW_BUILD)/final.def
PIN_LOG = $(FLOW_BUILD)/check_pins_$(basename $(notdir $(PIN_DEF))).log

$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.done
$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.done

check-pins: $(PIN_DEF)
	@mkdir -p $(FLOW_BUILD)
	@python3 scripts/check_pins.py $(PIN_DEF) flow/pin_list.txt > $(PIN_LOG) 2>&1; status=$$?; \
		cat $(PIN_LOG); exit $$status
	@grep -q "^PIN CHECK PASSED" $(PIN_LOG)

# The bad case moves one pin along its edge, and the check must exit 1 with a miss for it. The
# layout that it copies must have no such miss, or the probe would prove nothing.
PIN_BAD_PIN ?= clk
PIN_BAD_DEF = $(FLOW_BUILD)/bad_pins.def
PIN_BAD_LOG = $(FLOW_BUILD)/check_pins_bad.log

check-pins-bad: $(PIN_DEF)
	@mkdir -p $(FLOW_BUILD)
	@python3 scripts/check_pins.py $(PIN_DEF) flow/pin_list.txt > $(PIN_BAD_LOG).base 2>&1; \
		tail -1 $(PIN_BAD_LOG).base | grep -qE "^PIN CHECK (PASSED|FAILED)" \
		|| { cat $(PIN_BAD_LOG).base; echo "check-pins-bad: the check did not run on $(PIN_DEF)"; exit 1; }
	@! grep -F "MISS: pin $(PIN_BAD_PIN) " $(PIN_BAD_LOG).base \
		|| { echo "check-pins-bad: $(PIN_DEF) already has a miss for $(PIN_BAD_PIN)"; exit 1; }
	python3 scripts/check_pins.py $(PIN_DEF) --bad-def $(PIN_BAD_DEF) --move '$(PIN_BAD_PIN)'
	@python3 scripts/check_pins.py $(PIN_BAD_DEF) flow/pin_list.txt > $(PIN_BAD_LOG) 2>&1; \
		echo $$? > $(PIN_BAD_LOG).status
	@cat $(PIN_BAD_LOG)
	@test "$$(cat $(PIN_BAD_LOG).status)" = 1 || { echo "check-pins-bad: the check did not exit 1"; exit 1; }
	@grep -qF "MISS: pin $(PIN_BAD_PIN) moved to " $(PIN_BAD_LOG) \
		|| { echo "check-pins-bad: no miss for the moved pin $(PIN_BAD_PIN)"; exit 1; }
	@test "$$(tail -1 $(PIN_BAD_LOG))" = "PIN CHECK FAILED" || { echo "check-pins-bad: no failed verdict"; exit 1; }
	@echo "check-pins-bad: the check rejected the moved pin $(PIN_BAD_PIN), as it must"
