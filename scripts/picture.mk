# RELEASE PICTURE
# The routed top for the README: slices, the top's standard cell density and the bumps by rail.
# The layout is read as it stands, so this target never starts the flow.
PICTURE_DEF ?= $(TOP_DIR)/final.def
PICTURE_SOURCES ?= $(POWER_SOURCES)
PICTURE_RELEASE ?= $(TOP_DIR)/rfc_top_release.png
PICTURE_WIDTH ?= 1200
PICTURE_TITLE ?=

.PHONY: picture-release

picture-release:
	$(PYTHON_EXE) scripts/top_picture.py --def $(PICTURE_DEF) --sources $(PICTURE_SOURCES) --pdn flow/rfc_top/pdn.tcl \
	  $(addprefix --lef ,$(SLICE_DIR)/views/rfc_slice.lef $(PLATFORM_LEFS)) --output $(PICTURE_RELEASE) \
	  --width $(PICTURE_WIDTH) $(if $(PICTURE_TITLE),--title "$(PICTURE_TITLE)")
