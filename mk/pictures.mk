# Pictures of the routed level in doc/: floorplan, top of the clock tree, routed GDS
.PHONY: pictures

PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE_GDS ?= $(RESULTS)/6_final.gds
pictures:
	openroad -exit -no_init -threads 1 -python scripts/layout_picture.py $(PICTURE_ODB) doc/floorplan.png
	openroad -exit -no_init -threads 1 -python scripts/clock_picture.py $(PICTURE_ODB) doc/clock_top.png
	$(PYTHON) scripts/layout_image.py $(PICTURE_GDS) doc/layout.png
