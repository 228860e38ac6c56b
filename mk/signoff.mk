# Whole sign-off run

# Build both levels to GDS, then run the sign-off command and every own check, each to its end
.PHONY: signoff
signoff:
	scripts/run_signoff.sh
