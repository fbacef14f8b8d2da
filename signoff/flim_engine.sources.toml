# Supply feed points of flim_engine

# A feed point lies wherever a TopMetal1 strap of the block crosses a
# TopMetal2 rail of its net in the chip grid: VDD rails at y = 100 + 200k um
# and VSS rails at y = 200 + 200k um from the block origin.
# Placeholder: these points assume the planned 2,730 x 1,365 um outline and
# straps of each net at the same offsets and pitch in x, clear of the keep-out.
# The flow rewrites the list from the placed straps.
[power]
sources.VDD = [
    ["TopMetal1", 900.0, 100.0],
    ["TopMetal1", 1100.0, 100.0],
    ["TopMetal1", 1300.0, 100.0],
    ["TopMetal1", 1500.0, 100.0],
    ["TopMetal1", 1700.0, 100.0],
    ["TopMetal1", 1900.0, 100.0],
    ["TopMetal1", 2100.0, 100.0],
    ["TopMetal1", 2300.0, 100.0],
    ["TopMetal1", 2500.0, 100.0],
    ["TopMetal1", 2700.0, 100.0],
    ["TopMetal1", 900.0, 300.0],
    ["TopMetal1", 1100.0, 300.0],
    ["TopMetal1", 1300.0, 300.0],
    ["TopMetal1", 1500.0, 300.0],
    ["TopMetal1", 1700.0, 300.0],
    ["TopMetal1", 1900.0, 300.0],
    ["TopMetal1", 2100.0, 300.0],
    ["TopMetal1", 2300.0, 300.0],
    ["TopMetal1", 2500.0, 300.0],
    ["TopMetal1", 2700.0, 300.0],
    ["TopMetal1", 100.0, 500.0],
    ["TopMetal1", 300.0, 500.0],
    ["TopMetal1", 500.0, 500.0],
    ["TopMetal1", 700.0, 500.0],
    ["TopMetal1", 900.0, 500.0],
    ["TopMetal1", 1100.0, 500.0],
    ["TopMetal1", 1300.0, 500.0],
    ["TopMetal1", 1500.0, 500.0],
    ["TopMetal1", 1700.0, 500.0],
    ["TopMetal1", 1900.0, 500.0],
    ["TopMetal1", 2100.0, 500.0],
    ["TopMetal1", 2300.0, 500.0],
    ["TopMetal1", 2500.0, 500.0],
    ["TopMetal1", 2700.0, 500.0],
    ["TopMetal1", 100.0, 700.0],
    ["TopMetal1", 300.0, 700.0],
    ["TopMetal1", 500.0, 700.0],
    ["TopMetal1", 700.0, 700.0],
    ["TopMetal1", 900.0, 700.0],
    ["TopMetal1", 1100.0, 700.0],
    ["TopMetal1", 1300.0, 700.0],
    ["TopMetal1", 1500.0, 700.0],
    ["TopMetal1", 1700.0, 700.0],
    ["TopMetal1", 1900.0, 700.0],
    ["TopMetal1", 2100.0, 700.0],
    ["TopMetal1", 2300.0, 700.0],
    ["TopMetal1", 2500.0, 700.0],
    ["TopMetal1", 2700.0, 700.0],
    ["TopMetal1", 100.0, 900.0],
    ["TopMetal1", 300.0, 900.0],
    ["TopMetal1", 500.0, 900.0],
    ["TopMetal1", 700.0, 900.0],
    ["TopMetal1", 900.0, 900.0],
    ["TopMetal1", 1100.0, 900.0],
    ["TopMetal1", 1300.0, 900.0],
    ["TopMetal1", 1500.0, 900.0],
    ["TopMetal1", 1700.0, 900.0],
    ["TopMetal1", 1900.0, 900.0],
    ["TopMetal1", 2100.0, 900.0],
    ["TopMetal1", 2300.0, 900.0],
    ["TopMetal1", 2500.0, 900.0],
    ["TopMetal1", 2700.0, 900.0],
    ["TopMetal1", 100.0, 1100.0],
    ["TopMetal1", 300.0, 1100.0],
    ["TopMetal1", 500.0, 1100.0],
    ["TopMetal1", 700.0, 1100.0],
    ["TopMetal1", 900.0, 1100.0],
    ["TopMetal1", 1100.0, 1100.0],
    ["TopMetal1", 1300.0, 1100.0],
    ["TopMetal1", 1500.0, 1100.0],
    ["TopMetal1", 1700.0, 1100.0],
    ["TopMetal1", 1900.0, 1100.0],
    ["TopMetal1", 2100.0, 1100.0],
    ["TopMetal1", 2300.0, 1100.0],
    ["TopMetal1", 2500.0, 1100.0],
    ["TopMetal1", 2700.0, 1100.0],
    ["TopMetal1", 100.0, 1300.0],
    ["TopMetal1", 300.0, 1300.0],
    ["TopMetal1", 500.0, 1300.0],
    ["TopMetal1", 700.0, 1300.0],
    ["TopMetal1", 900.0, 1300.0],
    ["TopMetal1", 1100.0, 1300.0],
    ["TopMetal1", 1300.0, 1300.0],
    ["TopMetal1", 1500.0, 1300.0],
    ["TopMetal1", 1700.0, 1300.0],
    ["TopMetal1", 1900.0, 1300.0],
    ["TopMetal1", 2100.0, 1300.0],
    ["TopMetal1", 2300.0, 1300.0],
    ["TopMetal1", 2500.0, 1300.0],
    ["TopMetal1", 2700.0, 1300.0],
]
sources.VSS = [
    ["TopMetal1", 800.0, 200.0],
    ["TopMetal1", 1000.0, 200.0],
    ["TopMetal1", 1200.0, 200.0],
    ["TopMetal1", 1400.0, 200.0],
    ["TopMetal1", 1600.0, 200.0],
    ["TopMetal1", 1800.0, 200.0],
    ["TopMetal1", 2000.0, 200.0],
    ["TopMetal1", 2200.0, 200.0],
    ["TopMetal1", 2400.0, 200.0],
    ["TopMetal1", 2600.0, 200.0],
    ["TopMetal1", 800.0, 400.0],
    ["TopMetal1", 1000.0, 400.0],
    ["TopMetal1", 1200.0, 400.0],
    ["TopMetal1", 1400.0, 400.0],
    ["TopMetal1", 1600.0, 400.0],
    ["TopMetal1", 1800.0, 400.0],
    ["TopMetal1", 2000.0, 400.0],
    ["TopMetal1", 2200.0, 400.0],
    ["TopMetal1", 2400.0, 400.0],
    ["TopMetal1", 2600.0, 400.0],
    ["TopMetal1", 200.0, 600.0],
    ["TopMetal1", 400.0, 600.0],
    ["TopMetal1", 600.0, 600.0],
    ["TopMetal1", 800.0, 600.0],
    ["TopMetal1", 1000.0, 600.0],
    ["TopMetal1", 1200.0, 600.0],
    ["TopMetal1", 1400.0, 600.0],
    ["TopMetal1", 1600.0, 600.0],
    ["TopMetal1", 1800.0, 600.0],
    ["TopMetal1", 2000.0, 600.0],
    ["TopMetal1", 2200.0, 600.0],
    ["TopMetal1", 2400.0, 600.0],
    ["TopMetal1", 2600.0, 600.0],
    ["TopMetal1", 200.0, 800.0],
    ["TopMetal1", 400.0, 800.0],
    ["TopMetal1", 600.0, 800.0],
    ["TopMetal1", 800.0, 800.0],
    ["TopMetal1", 1000.0, 800.0],
    ["TopMetal1", 1200.0, 800.0],
    ["TopMetal1", 1400.0, 800.0],
    ["TopMetal1", 1600.0, 800.0],
    ["TopMetal1", 1800.0, 800.0],
    ["TopMetal1", 2000.0, 800.0],
    ["TopMetal1", 2200.0, 800.0],
    ["TopMetal1", 2400.0, 800.0],
    ["TopMetal1", 2600.0, 800.0],
    ["TopMetal1", 200.0, 1000.0],
    ["TopMetal1", 400.0, 1000.0],
    ["TopMetal1", 600.0, 1000.0],
    ["TopMetal1", 800.0, 1000.0],
    ["TopMetal1", 1000.0, 1000.0],
    ["TopMetal1", 1200.0, 1000.0],
    ["TopMetal1", 1400.0, 1000.0],
    ["TopMetal1", 1600.0, 1000.0],
    ["TopMetal1", 1800.0, 1000.0],
    ["TopMetal1", 2000.0, 1000.0],
    ["TopMetal1", 2200.0, 1000.0],
    ["TopMetal1", 2400.0, 1000.0],
    ["TopMetal1", 2600.0, 1000.0],
    ["TopMetal1", 200.0, 1200.0],
    ["TopMetal1", 400.0, 1200.0],
    ["TopMetal1", 600.0, 1200.0],
    ["TopMetal1", 800.0, 1200.0],
    ["TopMetal1", 1000.0, 1200.0],
    ["TopMetal1", 1200.0, 1200.0],
    ["TopMetal1", 1400.0, 1200.0],
    ["TopMetal1", 1600.0, 1200.0],
    ["TopMetal1", 1800.0, 1200.0],
    ["TopMetal1", 2000.0, 1200.0],
    ["TopMetal1", 2200.0, 1200.0],
    ["TopMetal1", 2400.0, 1200.0],
    ["TopMetal1", 2600.0, 1200.0],
]
