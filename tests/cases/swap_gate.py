# Equivalence fault: one NAND2 of a netlist becomes an AND2
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index(" sg13g2_nand2_1 ")
text = text[:start] + " sg13g2_and2_1  " + text[start + len(" sg13g2_nand2_1 "):]
pin = text.index(".Y(", start)
text = text[:pin] + ".X(" + text[pin + 3:]
open(path, "w").write(text)
print("planted: one sg13g2_nand2_1 turned into sg13g2_and2_1")
