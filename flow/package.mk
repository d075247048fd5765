# PAD LIST AND BONDING DIAGRAM
# Both read the chip's final DEF, which the ECO stage writes beside the
# database. The pad-list and bonding targets copy their pages into doc/,
# where the pad list check holds the committed page to the layout.
PACKAGE_LEFS = $(KIT_TECH_LEF) $(call level_lefs,sqm_chip)
.PHONY: pad-list bonding

$(CHIP)/pad_list.rst $(CHIP)/pad_list.csv &: $(CHIP)/final.odb flow/pad_list.py checks/lefdef.py
	$(PYTHON_EXE) flow/pad_list.py write $(CHIP)/final.def --lef $(PACKAGE_LEFS) \
	  --rst $(CHIP)/pad_list.rst.new --csv $(CHIP)/pad_list.csv.new
	mv $(CHIP)/pad_list.csv.new $(CHIP)/pad_list.csv
	mv $(CHIP)/pad_list.rst.new $(CHIP)/pad_list.rst

pad-list: $(CHIP)/pad_list.rst
	cp $(CHIP)/pad_list.rst doc/pad_list.rst

$(CHIP)/bonding.rst $(CHIP)/bonding.png &: $(CHIP)/final.odb $(CHIP)/seal.gds flow/bonding.py flow/pad_list.py checks/lefdef.py
	$(PYTHON_EXE) flow/bonding.py $(CHIP)/final.def --lef $(PACKAGE_LEFS) --seal $(CHIP)/seal.gds \
	  --rst $(CHIP)/bonding.rst.new --png $(CHIP)/bonding.png.new
	mv $(CHIP)/bonding.png.new $(CHIP)/bonding.png
	mv $(CHIP)/bonding.rst.new $(CHIP)/bonding.rst

bonding: $(CHIP)/bonding.rst
	@mkdir -p doc/images
	cp $(CHIP)/bonding.rst doc/bonding.rst
	cp $(CHIP)/bonding.png doc/images/bonding.png

# PAD LIST CHECK
$(CHECKS)/pad_list.log: $(CHIP)/pad_list.rst $(wildcard doc/pad_list.rst) flow/pad_list.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) flow/pad_list.py compare doc/pad_list.rst $(CHIP)/pad_list.rst $(check_log)

PROJECT_CHECKS += $(CHECKS)/pad_list.log

# The bad-input cases run the pad list script too.
$(CHECKS)/cases.log: flow/pad_list.py
