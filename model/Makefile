# Protocol models

.PHONY: all model faults clean

all: model

model:
	sh check.sh

faults:
	sh check.sh faults

clean:
	rm -rf ../build/model
