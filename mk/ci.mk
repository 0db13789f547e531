.PHONY: ci
ci: ## landing checks: function, early constraints, slice placement, equivalence
	scripts/ci.sh
