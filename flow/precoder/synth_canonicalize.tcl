# Run by synthesis right after the design is read. Unpacked arrays (the pivot row's rings, the
# multiplier's saved products, the engine's detail pipeline) become flip-flops here, one
# register an element, before synthesis can merge their ports into wider words. The registers
# then keep the names that the RTL gives them (ring_0[15][41], not ring_0[0][671]), which the
# register-by-register comparison with the RTL needs.
memory_collect
memory_map
opt_clean
