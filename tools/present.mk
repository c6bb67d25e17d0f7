# the machine's own tools, which no registry serves; CI stops at once when one is missing
TOOLS_NEEDED = gatesyn laypnr poppy eqcheck

.PHONY: tools-present equivalence-synth equivalence-place

tools-present:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

equivalence-synth: eqcheck-synth
equivalence-place: eqcheck-place
