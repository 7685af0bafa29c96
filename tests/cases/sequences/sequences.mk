# TESTER SEQUENCES
# The SVF files here are written by generate.py and committed with it.
SEQUENCE_DIR = tests/cases/sequences
SEQUENCE_NAMES = idcode bypass scan_mode bist

.PHONY: sequences

sequences:
	python3 $(SEQUENCE_DIR)/generate.py --output $(SEQUENCE_DIR)
