# Release 3.0's RTL change since release 2.0: the pipeline stages of the 120 MHz grade. rtl/ holds
# release 3.0's RTL, and make rtl-2.0 takes this patch back from a copy to give release 2.0's,
# which eco/rtl_2_0.sha256 holds.
