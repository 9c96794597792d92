# Simulator command of the own sign-off scripts

# Four-state, zero-delay runs of RTL and netlists with the kit's cell models, timing checks left out.
# The scripts fill in {top} and {files}.
own_simulate = $(SIMULATOR) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1 +incdir+rtl --top {top} {files}

# Kit cell models read as a library, so that only the cells used are elaborated
own_library = -v {file}
