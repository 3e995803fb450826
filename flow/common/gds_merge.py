# ============================================================================
# gds_merge.py  Merged GDS of a level, with fixed dates
# ============================================================================
#
# klayout -zz -rd design_name=NAME -rd in_def=DEF -rd in_files="GDS..."
#   -rd out_file=GDS -rd tech_file=LYT -rd orfs_util=DIR -r gds_merge.py
#
# The platform flow's own merge (its def2stream.py in DIR), run with
# KLayout's writer set not to write the time of writing. The stock step
# writes that time into the library header and into every structure, so
# two runs on one database gave two files. Without it KLayout writes zero
# dates, and one database gives one file. Cells that may be empty come from
# GDS_ALLOW_EMPTY, as in the stock step. Exits with the merge's error count.

import os
import sys

import pya

sys.path.insert(0, orfs_util)  # noqa: F821, set by -rd
import def2stream


class FixedDateLayout(pya.Layout):
    def write(self, path, options=None):
        if options is None:
            options = pya.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        super().write(path, options)


class FixedDateKlayout:
    Technology = pya.Technology
    Layout = FixedDateLayout
    CellInstArray = pya.CellInstArray
    Trans = pya.Trans


errors = def2stream.merge_gds(
    pya_mod=FixedDateKlayout,
    tech_file=tech_file,  # noqa: F821, set by -rd
    layer_map="",
    in_def=in_def,  # noqa: F821
    design_name=design_name,  # noqa: F821
    in_files=in_files,  # noqa: F821
    seal_file="",
    out_file=out_file,  # noqa: F821
    allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""),
)
print(f"[INFO] Wrote {out_file} without time stamps, {errors} merge errors")  # noqa: F821
sys.exit(errors)
