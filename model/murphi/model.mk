# Murphi models of the mesh link and the staging store

MURPHI_DIR := model/murphi
MURPHI_RUN := MURPHI_OUT=build/murphi $(MURPHI_DIR)/run.sh
MURPHI_LOG := build/murphi

# run a model that must fail with the given message: name, model, message, settings
define murphi_must_fail
	@if $(MURPHI_RUN) $(1) $(MURPHI_DIR)/$(2).m $(4); then echo "$(1): expected failure not found"; exit 1; fi
	@grep -qF '$(3)' $(MURPHI_LOG)/$(1).log || { echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): failed as expected"
endef

.PHONY: model model-break model-hazards

model:
	$(MURPHI_RUN) link $(MURPHI_DIR)/link.m
	$(MURPHI_RUN) link_depth_3 $(MURPHI_DIR)/link.m DEPTH=3 LIMIT=3 RATE=3
	$(MURPHI_RUN) link_depth_4 $(MURPHI_DIR)/link.m DEPTH=4 LIMIT=4 RATE=4
	$(MURPHI_RUN) link_depth_5 $(MURPHI_DIR)/link.m DEPTH=5 LIMIT=5 RATE=4
	$(MURPHI_RUN) store $(MURPHI_DIR)/store.m

# main checks seen to fire on a broken rule
model-break:
	$(call murphi_must_fail,link_forget_at_once,link,invariant "every credit and flit in flight is covered by an issued credit" failed,FORGET=1)
	$(call murphi_must_fail,store_pick_incomplete,store,picked an incomplete line,BREAK_PICK_INCOMPLETE=true)

# hazards of the alternatives that were rejected
model-hazards:
	$(call murphi_must_fail,link_tx_gated,link,flit lost with both ends out of reset,TX_GATED=true)
	$(call murphi_must_fail,link_hold_3,link,invariant "credits conserved while the link is active" failed,UP_HOLD=3)
	$(call murphi_must_fail,link_forget_5,link,invariant "credits conserved while the link is active" failed,FORGET=5)
	$(call murphi_must_fail,link_credit_reg_4,link,link carries a flit every cycle once warm,TX_CREDIT_REG=true DEPTH=4 LIMIT=4 RATE=4)
	$(call murphi_must_fail,link_credit_reg_3,link,link carries three flits in every four cycles once warm,TX_CREDIT_REG=true DEPTH=3 LIMIT=3 RATE=3)
	$(call murphi_must_fail,link_reset_pulse_1,link,invariant "every credit and flit in flight is covered by an issued credit" failed,RESET_MIN=1)
	$(call murphi_must_fail,store_skid_2,store,gap inside a line while rel_ready is high,SKID=2 IN_ORDER=true)
	$(call murphi_must_fail,store_flush_incomplete,store,line delivered for a TxnID with no read,FLUSH_CLEARS_ALL=false IN_ORDER=true)
	$(call murphi_must_fail,store_reads_in_recovery,store,flush cleared a line of an outstanding read,RECOVERY_HOLDS_READS=false IN_ORDER=true)
