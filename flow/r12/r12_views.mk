# Release 1.2 hand-off views and sign-off

R12_VIEWS_OUT = $(FLOW_ROOT)/build/handoff_r12

.PHONY: r12-views r12-views-update r12-check-views r12-signoff

# Views of the routed block, built by the same generators as release 1.0.1's
r12-views: r12-final
	$(MAKE) --no-print-directory views VIEWS_RESULTS=$(R12_RESULTS) VIEWS_OUT=$(R12_VIEWS_OUT)

r12-views-update:
	$(MAKE) --no-print-directory views-update VIEWS_OUT=$(R12_VIEWS_OUT) VIEWS_COMMITTED=$(FLOW_ROOT)/handoff/r12

# Release 1.2 takes release 1.0's place in the chip. Release 1.1 kept release 1.0's abstract, so
# its committed abstract is the reference that the new one must match.
r12-check-views:
	$(MAKE) --no-print-directory check-views VIEWS_OUT=$(R12_VIEWS_OUT) VIEWS_RELEASE=1.2 \
	    VIEWS_DROPIN_REFERENCE=$(FLOW_ROOT)/handoff/eco1/borax_tse.lef

# Release 1.2 from the start of the flow, its sign-off and the own checks
r12-signoff: r12-final r12-rtl
	SIGNOFF_LEVEL=r12 THREADS=$(THREADS) scripts/signoff_all.sh
