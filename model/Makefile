BUILD ?= ../build
OUT := $(abspath $(BUILD))/model

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS := --deadlock-detection stuck --counterexample-trace full
CHECKER_CFLAGS := -O2 -mcx16

LOOP := record_loop.m
MESSAGES := record_messages.m

.NOTPARALLEL:
.DELETE_ON_ERROR:
.PHONY: model clean

model:

# $(1) run name, $(2) model, $(3) sed edits of its constants, $(4) expected
# message, empty where the run must pass. A failing run takes one thread, so
# that its trace is the same shortest one every time.
define checker
$(OUT)/$(1).m: $(2) Makefile | $(OUT)
	sed -e '' $(3) $(2) > $$@
	$(if $(3),! cmp -s $(2) $$@)

$(OUT)/$(1).log: $(OUT)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(if $(4),1,$(THREADS)) $$< -o $(OUT)/$(1).c
	$(CC) $(CHECKER_CFLAGS) -o $(OUT)/$(1) $(OUT)/$(1).c -lpthread
	$(if $(4),! )timeout $(LIMIT) $(OUT)/$(1) > $$@.run 2>&1 \
	  && grep -q '$(if $(4),$(4),No error found)' $$@.run \
	  || { tail -30 $$@.run; echo '$(1): unexpected result'; exit 1; }
	mv $$@.run $$@
	@echo '$(1): $(if $(4),failed as expected ($(4)),passed)'
	@grep 'states,' $$@

CHECKERS += $(OUT)/$(1).log
endef

# the record path as planned
$(eval $(call checker,record_loop,$(LOOP),,))
$(eval $(call checker,record_loop_one_credit,$(LOOP),-e 's/CREDITS: 2;/CREDITS: 1;/',))
$(eval $(call checker,record_loop_long_tile,$(LOOP),-e 's/TILE_STAGES: 3;/TILE_STAGES: 5;/',))
$(eval $(call checker,record_loop_r4,$(LOOP),-e 's/R4_ONLY: false/R4_ONLY: true/',))
$(eval $(call checker,record_messages,$(MESSAGES),,))

# each rule broken once
$(eval $(call checker,no_write_register_r4,$(LOOP),-e 's/R4_ONLY: false/R4_ONLY: true/' -e 's/WRITE_REGISTER: true/WRITE_REGISTER: false/',block did not see the previous update))
$(eval $(call checker,no_write_register,$(LOOP),-e 's/WRITE_REGISTER: true/WRITE_REGISTER: false/',block did not see the previous update))
$(eval $(call checker,scoreboard_clear_wins,$(LOOP),-e 's/SET_WINS: true/SET_WINS: false/',one block per position in flight" failed))
$(eval $(call checker,forward_without_valid,$(LOOP),-e 's/FORWARD_VALID: true/FORWARD_VALID: false/',block did not see the previous update))
$(eval $(call checker,late_issue,$(LOOP),-e 's/EARLY_ISSUE: true/EARLY_ISSUE: false/',record forwarded from the update register" not hit))
$(eval $(call checker,ready_flow_r3,$(LOOP),-e 's/CREDIT_FLOW: true/CREDIT_FLOW: false/' -e 's/CREDITS: 2;/CREDITS: 1;/',no block lost or duplicated" failed))
$(eval $(call checker,no_idle_wait_r8,$(LOOP),-e 's/WAIT_IDLE: true/WAIT_IDLE: false/',maintenance access while the record path is busy))
$(eval $(call checker,short_settle,$(LOOP),-e 's/HOLD_SETTLE: 2;/HOLD_SETTLE: 1;/',maintenance access while the record path is busy))
$(eval $(call checker,early_release,$(LOOP),-e 's/RELEASE_LEAD: 0;/RELEASE_LEAD: 2;/',maintenance access while the record path is busy))
$(eval $(call checker,handover_without_ack,$(MESSAGES),-e 's/WAIT_ACK: true/WAIT_ACK: false/',bist takes the sram from a busy or owned path))
$(eval $(call checker,command_in_bist,$(MESSAGES),-e 's/REJECT_IN_BIST: true/REJECT_IN_BIST: false/',command while record_ops is busy))
$(eval $(call checker,busy_from_status,$(MESSAGES),-e 's/AXI_HOLDS_BUSY: true/AXI_HOLDS_BUSY: false/',command while record_ops is busy))

model: $(CHECKERS)

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)
