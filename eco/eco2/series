rtl.patch
tb.patch
bench.patch
