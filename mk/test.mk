.PHONY: test
test:
	scripts/ci_checks.sh
