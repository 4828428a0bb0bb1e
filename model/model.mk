# make model: check both protocol models (needs the rumur package)

.PHONY: model
model:
	bash model/run.sh
