# Directed runs for the cases of the design review, each on the design and on a bad input that removes the
# design's answer to it. The list is tb/review/cases.txt.
REVIEW := $(BUILD)/review
.PHONY: review-cases
review-cases:
	rm -rf $(REVIEW)
	SIM='$(call simulate,tb/files.f,vmap_tb,)' PERIOD_NS=0.714 python3 tb/review/run_cases.py tb/review/cases.txt $(REVIEW)

# the runner on its own bad inputs: each line of the file must fail, and the runner with it
.PHONY: review-cases-bad
review-cases-bad:
	rm -rf $(REVIEW)-bad
	set -e; for n in 1 2 3; do \
		grep -v '^#' tests/cases/review/cases_bad.txt | sed -n "$${n}p" > $(BUILD)/review_bad_case.txt; \
		if SIM='$(call simulate,tb/files.f,vmap_tb,)' PERIOD_NS=0.714 python3 tb/review/run_cases.py \
			$(BUILD)/review_bad_case.txt $(REVIEW)-bad/$$n; then \
			echo "the case runner passed bad case $$n"; exit 1; fi; \
	done
	echo "REVIEW CASE RUNNER FAILS ITS BAD INPUTS"
