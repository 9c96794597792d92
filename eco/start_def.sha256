18ceffcb23200962a5ee8a12c399500b61e0adc23c18cec8d3a0e918479d276b  final.def
