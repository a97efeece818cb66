# Model checks of the spill and refill protocol and the bin manager (outside CI)

MODEL_BUILD := build/model
MODEL_CHECK := model/murphi/check.sh

.PHONY: model

# Each variant with an expected error drops one rule of the design, and must
# fail, which shows that the model sees the fault that the rule prevents.
model:
	$(MODEL_CHECK) $(MODEL_BUILD) model/murphi/refill_protocol.m
	$(MODEL_CHECK) $(MODEL_BUILD) model/murphi/refill_protocol.m ChannelReset=false "refill word is not the spill of this pass"
	$(MODEL_CHECK) $(MODEL_BUILD) model/murphi/refill_protocol.m GatherAfterSpill=false "refill word is not the spill of this pass"
	$(MODEL_CHECK) $(MODEL_BUILD) model/murphi/bin_manager.m
	$(MODEL_CHECK) $(MODEL_BUILD) model/murphi/bin_manager.m SteadyRate=true
	$(MODEL_CHECK) $(MODEL_BUILD) model/murphi/bin_manager.m "StopMark=Capacity - 4" "manager fill above the buffer size"
