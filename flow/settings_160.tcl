# Settings of the 160 MHz speed grade (release 2.0), read after release 1.1's flow/settings.tcl.
# Each entry changes one of release 1.1's values or adds a setting that only this grade reads.
