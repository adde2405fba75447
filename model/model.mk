MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4

model_variants = $(shell sed -n 's/^  \([A-Z_]*\) : [0-9]*; *-- ".*"$$/\1/p' $(1))

LINK_VARIANTS := $(call model_variants,model/cmu_link.m)
PIPE_VARIANTS := $(call model_variants,model/lane_pipe.m)

.PHONY: model model-link model-pipe

model: model-link model-pipe

model-link:
	MODEL_THREADS=$(MODEL_THREADS) sh model/run_model.sh model/cmu_link.m $(MODEL_BUILD) NONE
	for variant in $(LINK_VARIANTS); do \
	  MODEL_THREADS=$(MODEL_THREADS) sh model/run_model.sh model/cmu_link.m $(MODEL_BUILD) $$variant || exit 1; \
	done

model-pipe:
	MODEL_THREADS=$(MODEL_THREADS) sh model/run_model.sh model/lane_pipe.m $(MODEL_BUILD) NONE
	for variant in $(PIPE_VARIANTS); do \
	  MODEL_THREADS=$(MODEL_THREADS) sh model/run_model.sh model/lane_pipe.m $(MODEL_BUILD) $$variant || exit 1; \
	done
