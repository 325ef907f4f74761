# ============================================================================
# proofs.mk : formal proofs of the host port with their bad inputs
# ============================================================================

SBY         ?= sby
PROOF_BUILD ?= build/proofs

.PHONY: proofs proof-release-room proof-release-room-bad

proofs: proof-release-room proof-release-room-bad

# $(call prove_task,TASK,WORK_DIR,LOG): sby exits 0 on the task's expected verdict
prove_task = mkdir -p $(PROOF_BUILD) && rm -rf $(2) && \
    $(SBY) -f -d $(2) tb/proofs/release_room.sby $(1) > $(3) 2>&1; \
    status=$$?; grep -E 'summary: engine_0|DONE' $(3); exit $$status

# Ready is low while a host's two release entries are taken, which keeps the
# input register still while the release queue's body entry holds a release.
proof-release-room:
	@$(call prove_task,proof,$(PROOF_BUILD)/release_room,$(PROOF_BUILD)/release_room.log)

# the same proof on a host port whose ready ignores the waiting release
proof-release-room-bad:
	python3 tests/cases/make_early_ready.py rtl/psf_host_port.sv $(PROOF_BUILD)/early_ready/psf_host_port.sv
	@$(call prove_task,bad,$(PROOF_BUILD)/release_room_bad,$(PROOF_BUILD)/release_room_bad.log)
