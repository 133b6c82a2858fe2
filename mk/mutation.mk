# PLANTED FAULTS
# Every row of tests/cases/mutations.tsv is planted in a copy of the tree, and
# the check named in its row must fail on that copy.
.PHONY: mutation
mutation:
	python3 flow/mutate.py run --work $(abspath $(BUILD))/mutation --jobs 4

TEST_TARGETS += mutation
