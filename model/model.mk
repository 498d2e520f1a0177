# Reference and protocol models

MODEL_BUILD = build/model
MODEL_THREADS = 4
MODEL_TIMEOUT = 300
MURPHI_MODELS = model/murphi/protocol.m model/murphi/cache_pipeline.m model/murphi/protocol_eco.m model/murphi/cache_pipeline_eco.m
MURPHI_VARIANTS = $(sort $(wildcard model/murphi/variants/*.sed))
MURPHI_BUGS = $(sort $(wildcard model/murphi/bugs/*.sed))

.PHONY: model model-bugs model-python model-vectors

# Check the Murphi models, and the other sizes of a model
model:
	@set -e; for source in $(MURPHI_MODELS); do \
	  MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	    sh model/murphi/run_model.sh pass $$source $(MODEL_BUILD); \
	done; \
	for variant in $(MURPHI_VARIANTS); do \
	  MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	    sh model/murphi/run_model.sh pass model/murphi/$$(basename $$variant | cut -d- -f1).m \
	    $(MODEL_BUILD)/variants $$variant; \
	done

# Check that every planted bug gives a counterexample
model-bugs:
	@set -e; for plant in $(MURPHI_BUGS); do \
	  MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	    sh model/murphi/run_model.sh fail model/murphi/$$(basename $$plant | cut -d- -f1).m \
	    $(MODEL_BUILD)/bugs $$plant; \
	done

model-python:
	python3 model/test_mee_model.py

model-vectors:
	python3 model/gen_vectors.py
