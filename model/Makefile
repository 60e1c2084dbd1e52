# Protocol models

.PHONY: all model faults clean

MODEL_BUILD ?= ../build/model

all: model

model:
	sh check.sh

faults:
	sh check.sh faults

clean:
	rm -rf $(MODEL_BUILD)
