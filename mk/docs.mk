# the README's pictures of the final layout and its global-route congestion,
# from IMAGE_ODB, which the ECO's stage sets to its final database
IMAGE_TITLE ?= fse, $(notdir $(patsubst %/,%,$(dir $(IMAGE_ODB))))/$(notdir $(IMAGE_ODB))
IMAGE_WORK = $(abspath $(BUILD))/image
IMAGE_PNG ?= doc/layout.png
IMAGE_CONGESTION ?= doc/congestion.png
.PHONY: layout-image
layout-image:
	test -f "$(IMAGE_ODB)"
	mkdir -p $(IMAGE_WORK)
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_BOXES=$(IMAGE_WORK)/boxes.txt IMAGE_HEATMAP=$(IMAGE_WORK)/congestion.csv \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_image.tcl
	python3 scripts/layout_image.py $(IMAGE_WORK)/boxes.txt $(IMAGE_PNG) "$(IMAGE_TITLE)"
	python3 scripts/layout_image.py $(IMAGE_WORK)/boxes.txt $(IMAGE_CONGESTION) "$(IMAGE_TITLE)" $(IMAGE_WORK)/congestion.csv
