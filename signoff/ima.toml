# Dundalk-IMA sign-off configuration
# The ECO on the kit update is the variant ima-eco, run with -D variant=-eco
name = "ima$variant"
include = ["signoff/ima.limits.toml", "signoff/variant$variant.toml"]
design = "design.json"
patience = 2

# Workload and the chip's feed points, every 500 um along each TopMetal1 strap
# (written by flow/feed_points.tcl at the floorplan, as feed_points.toml)
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
    ["TopMetal1", 30.08, 321.11], ["TopMetal1", 30.08, 821.11], ["TopMetal1", 30.08, 1321.11], ["TopMetal1", 30.08, 1821.11], ["TopMetal1", 30.08, 2321.11],
    ["TopMetal1", 105.68, 321.11], ["TopMetal1", 105.68, 821.11], ["TopMetal1", 105.68, 1321.11], ["TopMetal1", 105.68, 1821.11], ["TopMetal1", 105.68, 2321.11],
    ["TopMetal1", 181.28, 321.11], ["TopMetal1", 181.28, 821.11], ["TopMetal1", 181.28, 1321.11], ["TopMetal1", 181.28, 1821.11], ["TopMetal1", 181.28, 2321.11],
    ["TopMetal1", 256.88, 321.11], ["TopMetal1", 256.88, 821.11], ["TopMetal1", 256.88, 1321.11], ["TopMetal1", 256.88, 1821.11], ["TopMetal1", 256.88, 2321.11],
    ["TopMetal1", 332.48, 321.11], ["TopMetal1", 332.48, 821.11], ["TopMetal1", 332.48, 1321.11], ["TopMetal1", 332.48, 1821.11], ["TopMetal1", 332.48, 2321.11],
    ["TopMetal1", 408.08, 321.11], ["TopMetal1", 408.08, 821.11], ["TopMetal1", 408.08, 1321.11], ["TopMetal1", 408.08, 1821.11], ["TopMetal1", 408.08, 2321.11],
    ["TopMetal1", 483.68, 321.11], ["TopMetal1", 483.68, 821.11], ["TopMetal1", 483.68, 1321.11], ["TopMetal1", 483.68, 1821.11], ["TopMetal1", 483.68, 2321.11],
    ["TopMetal1", 559.28, 321.11], ["TopMetal1", 559.28, 821.11], ["TopMetal1", 559.28, 1321.11], ["TopMetal1", 559.28, 1821.11], ["TopMetal1", 559.28, 2321.11],
    ["TopMetal1", 634.88, 321.11], ["TopMetal1", 634.88, 821.11], ["TopMetal1", 634.88, 1321.11], ["TopMetal1", 634.88, 1821.11], ["TopMetal1", 634.88, 2321.11],
    ["TopMetal1", 710.48, 321.11], ["TopMetal1", 710.48, 821.11], ["TopMetal1", 710.48, 1321.11], ["TopMetal1", 710.48, 1821.11], ["TopMetal1", 710.48, 2321.11],
    ["TopMetal1", 786.08, 321.11], ["TopMetal1", 786.08, 821.11], ["TopMetal1", 786.08, 1321.11], ["TopMetal1", 786.08, 1821.11], ["TopMetal1", 786.08, 2321.11],
    ["TopMetal1", 861.68, 321.11], ["TopMetal1", 861.68, 821.11], ["TopMetal1", 861.68, 1321.11], ["TopMetal1", 861.68, 1821.11], ["TopMetal1", 861.68, 2321.11],
    ["TopMetal1", 937.28, 321.11], ["TopMetal1", 937.28, 821.11], ["TopMetal1", 937.28, 1321.11], ["TopMetal1", 937.28, 1821.11], ["TopMetal1", 937.28, 2321.11],
    ["TopMetal1", 1012.88, 321.11], ["TopMetal1", 1012.88, 821.11], ["TopMetal1", 1012.88, 1321.11], ["TopMetal1", 1012.88, 1821.11], ["TopMetal1", 1012.88, 2321.11],
    ["TopMetal1", 1088.48, 321.11], ["TopMetal1", 1088.48, 821.11], ["TopMetal1", 1088.48, 1321.11], ["TopMetal1", 1088.48, 1821.11], ["TopMetal1", 1088.48, 2321.11],
    ["TopMetal1", 1164.08, 321.11], ["TopMetal1", 1164.08, 821.11], ["TopMetal1", 1164.08, 1321.11], ["TopMetal1", 1164.08, 1821.11], ["TopMetal1", 1164.08, 2321.11],
    ["TopMetal1", 1239.68, 321.11], ["TopMetal1", 1239.68, 821.11], ["TopMetal1", 1239.68, 1321.11], ["TopMetal1", 1239.68, 1821.11], ["TopMetal1", 1239.68, 2321.11],
    ["TopMetal1", 1315.28, 321.11], ["TopMetal1", 1315.28, 821.11], ["TopMetal1", 1315.28, 1321.11], ["TopMetal1", 1315.28, 1821.11], ["TopMetal1", 1315.28, 2321.11],
    ["TopMetal1", 1390.88, 321.11], ["TopMetal1", 1390.88, 821.11], ["TopMetal1", 1390.88, 1321.11], ["TopMetal1", 1390.88, 1821.11], ["TopMetal1", 1390.88, 2321.11],
    ["TopMetal1", 1466.48, 321.11], ["TopMetal1", 1466.48, 821.11], ["TopMetal1", 1466.48, 1321.11], ["TopMetal1", 1466.48, 1821.11], ["TopMetal1", 1466.48, 2321.11],
    ["TopMetal1", 1542.08, 321.11], ["TopMetal1", 1542.08, 821.11], ["TopMetal1", 1542.08, 1321.11], ["TopMetal1", 1542.08, 1821.11], ["TopMetal1", 1542.08, 2321.11],
    ["TopMetal1", 1617.68, 321.11], ["TopMetal1", 1617.68, 821.11], ["TopMetal1", 1617.68, 1321.11], ["TopMetal1", 1617.68, 1821.11], ["TopMetal1", 1617.68, 2321.11],
    ["TopMetal1", 1693.28, 321.11], ["TopMetal1", 1693.28, 821.11], ["TopMetal1", 1693.28, 1321.11], ["TopMetal1", 1693.28, 1821.11], ["TopMetal1", 1693.28, 2321.11],
    ["TopMetal1", 1768.88, 321.11], ["TopMetal1", 1768.88, 821.11], ["TopMetal1", 1768.88, 1321.11], ["TopMetal1", 1768.88, 1821.11], ["TopMetal1", 1768.88, 2321.11],
    ["TopMetal1", 1844.48, 321.11], ["TopMetal1", 1844.48, 821.11], ["TopMetal1", 1844.48, 1321.11], ["TopMetal1", 1844.48, 1821.11], ["TopMetal1", 1844.48, 2321.11],
    ["TopMetal1", 1920.08, 321.11], ["TopMetal1", 1920.08, 821.11], ["TopMetal1", 1920.08, 1321.11], ["TopMetal1", 1920.08, 1821.11], ["TopMetal1", 1920.08, 2321.11],
    ["TopMetal1", 1995.68, 321.11], ["TopMetal1", 1995.68, 821.11], ["TopMetal1", 1995.68, 1321.11], ["TopMetal1", 1995.68, 1821.11], ["TopMetal1", 1995.68, 2321.11],
    ["TopMetal1", 2071.28, 321.11], ["TopMetal1", 2071.28, 821.11], ["TopMetal1", 2071.28, 1321.11], ["TopMetal1", 2071.28, 1821.11], ["TopMetal1", 2071.28, 2321.11],
    ["TopMetal1", 2146.88, 321.11], ["TopMetal1", 2146.88, 821.11], ["TopMetal1", 2146.88, 1321.11], ["TopMetal1", 2146.88, 1821.11], ["TopMetal1", 2146.88, 2321.11],
    ["TopMetal1", 2222.48, 321.11], ["TopMetal1", 2222.48, 821.11], ["TopMetal1", 2222.48, 1321.11], ["TopMetal1", 2222.48, 1821.11], ["TopMetal1", 2222.48, 2321.11],
    ["TopMetal1", 2298.08, 321.11], ["TopMetal1", 2298.08, 821.11], ["TopMetal1", 2298.08, 1321.11], ["TopMetal1", 2298.08, 1821.11], ["TopMetal1", 2298.08, 2321.11],
    ["TopMetal1", 2373.68, 321.11], ["TopMetal1", 2373.68, 821.11], ["TopMetal1", 2373.68, 1321.11], ["TopMetal1", 2373.68, 1821.11], ["TopMetal1", 2373.68, 2321.11],
    ["TopMetal1", 2449.28, 321.11], ["TopMetal1", 2449.28, 821.11], ["TopMetal1", 2449.28, 1321.11], ["TopMetal1", 2449.28, 1821.11], ["TopMetal1", 2449.28, 2321.11],
    ["TopMetal1", 2524.88, 321.11], ["TopMetal1", 2524.88, 821.11], ["TopMetal1", 2524.88, 1321.11], ["TopMetal1", 2524.88, 1821.11], ["TopMetal1", 2524.88, 2321.11],
    ["TopMetal1", 2600.48, 321.11], ["TopMetal1", 2600.48, 821.11], ["TopMetal1", 2600.48, 1321.11], ["TopMetal1", 2600.48, 1821.11], ["TopMetal1", 2600.48, 2321.11],
    ["TopMetal1", 2676.08, 321.11], ["TopMetal1", 2676.08, 821.11], ["TopMetal1", 2676.08, 1321.11], ["TopMetal1", 2676.08, 1821.11], ["TopMetal1", 2676.08, 2321.11],
    ["TopMetal1", 2751.68, 321.11], ["TopMetal1", 2751.68, 821.11], ["TopMetal1", 2751.68, 1321.11], ["TopMetal1", 2751.68, 1821.11], ["TopMetal1", 2751.68, 2321.11],
    ["TopMetal1", 2827.28, 321.11], ["TopMetal1", 2827.28, 821.11], ["TopMetal1", 2827.28, 1321.11], ["TopMetal1", 2827.28, 1821.11], ["TopMetal1", 2827.28, 2321.11],
    ["TopMetal1", 2902.88, 321.11], ["TopMetal1", 2902.88, 821.11], ["TopMetal1", 2902.88, 1321.11], ["TopMetal1", 2902.88, 1821.11], ["TopMetal1", 2902.88, 2321.11],
    ["TopMetal1", 2978.48, 321.11], ["TopMetal1", 2978.48, 821.11], ["TopMetal1", 2978.48, 1321.11], ["TopMetal1", 2978.48, 1821.11], ["TopMetal1", 2978.48, 2321.11],
    ["TopMetal1", 3054.08, 321.11], ["TopMetal1", 3054.08, 821.11], ["TopMetal1", 3054.08, 1321.11], ["TopMetal1", 3054.08, 1821.11], ["TopMetal1", 3054.08, 2321.11],
    ["TopMetal1", 3129.68, 321.11], ["TopMetal1", 3129.68, 821.11], ["TopMetal1", 3129.68, 1321.11], ["TopMetal1", 3129.68, 1821.11], ["TopMetal1", 3129.68, 2321.11],
    ["TopMetal1", 3205.28, 321.31], ["TopMetal1", 3205.28, 821.32], ["TopMetal1", 3205.28, 1321.32], ["TopMetal1", 3205.28, 1821.32], ["TopMetal1", 3205.28, 2321.32],
    ["TopMetal1", 3280.88, 321.31], ["TopMetal1", 3280.88, 821.32], ["TopMetal1", 3280.88, 1321.32], ["TopMetal1", 3280.88, 1821.32], ["TopMetal1", 3280.88, 2321.32],
    ["TopMetal1", 3356.48, 321.31], ["TopMetal1", 3356.48, 821.32], ["TopMetal1", 3356.48, 1321.32], ["TopMetal1", 3356.48, 1821.32], ["TopMetal1", 3356.48, 2321.32],
    ["TopMetal1", 3432.08, 321.31], ["TopMetal1", 3432.08, 821.32], ["TopMetal1", 3432.08, 1321.32], ["TopMetal1", 3432.08, 1821.32], ["TopMetal1", 3432.08, 2321.32],
    ["TopMetal1", 3507.68, 321.31], ["TopMetal1", 3507.68, 821.32], ["TopMetal1", 3507.68, 1321.32], ["TopMetal1", 3507.68, 1821.32], ["TopMetal1", 3507.68, 2321.32],
    ["TopMetal1", 3583.28, 321.31], ["TopMetal1", 3583.28, 821.32], ["TopMetal1", 3583.28, 1321.32], ["TopMetal1", 3583.28, 1821.32], ["TopMetal1", 3583.28, 2321.32],
    ["TopMetal1", 3658.88, 175.85], ["TopMetal1", 3658.88, 675.85], ["TopMetal1", 3658.88, 1175.85], ["TopMetal1", 3658.88, 1675.85], ["TopMetal1", 3658.88, 2175.85],
    ["TopMetal1", 3734.48, 175.85], ["TopMetal1", 3734.48, 675.85], ["TopMetal1", 3734.48, 1175.85], ["TopMetal1", 3734.48, 1675.85], ["TopMetal1", 3734.48, 2175.85],
    ["TopMetal1", 3810.08, 175.85], ["TopMetal1", 3810.08, 675.85], ["TopMetal1", 3810.08, 1175.85], ["TopMetal1", 3810.08, 1675.85], ["TopMetal1", 3810.08, 2175.85],
    ["TopMetal1", 3885.68, 175.85], ["TopMetal1", 3885.68, 675.85], ["TopMetal1", 3885.68, 1175.85], ["TopMetal1", 3885.68, 1675.85], ["TopMetal1", 3885.68, 2175.85],
]
sources.VSS = [
    ["TopMetal1", 67.88, 321.11], ["TopMetal1", 67.88, 821.11], ["TopMetal1", 67.88, 1321.11], ["TopMetal1", 67.88, 1821.11], ["TopMetal1", 67.88, 2321.11],
    ["TopMetal1", 143.48, 321.11], ["TopMetal1", 143.48, 821.11], ["TopMetal1", 143.48, 1321.11], ["TopMetal1", 143.48, 1821.11], ["TopMetal1", 143.48, 2321.11],
    ["TopMetal1", 219.08, 321.11], ["TopMetal1", 219.08, 821.11], ["TopMetal1", 219.08, 1321.11], ["TopMetal1", 219.08, 1821.11], ["TopMetal1", 219.08, 2321.11],
    ["TopMetal1", 294.68, 321.11], ["TopMetal1", 294.68, 821.11], ["TopMetal1", 294.68, 1321.11], ["TopMetal1", 294.68, 1821.11], ["TopMetal1", 294.68, 2321.11],
    ["TopMetal1", 370.28, 321.11], ["TopMetal1", 370.28, 821.11], ["TopMetal1", 370.28, 1321.11], ["TopMetal1", 370.28, 1821.11], ["TopMetal1", 370.28, 2321.11],
    ["TopMetal1", 445.88, 321.11], ["TopMetal1", 445.88, 821.11], ["TopMetal1", 445.88, 1321.11], ["TopMetal1", 445.88, 1821.11], ["TopMetal1", 445.88, 2321.11],
    ["TopMetal1", 521.48, 321.11], ["TopMetal1", 521.48, 821.11], ["TopMetal1", 521.48, 1321.11], ["TopMetal1", 521.48, 1821.11], ["TopMetal1", 521.48, 2321.11],
    ["TopMetal1", 597.08, 321.11], ["TopMetal1", 597.08, 821.11], ["TopMetal1", 597.08, 1321.11], ["TopMetal1", 597.08, 1821.11], ["TopMetal1", 597.08, 2321.11],
    ["TopMetal1", 672.68, 321.11], ["TopMetal1", 672.68, 821.11], ["TopMetal1", 672.68, 1321.11], ["TopMetal1", 672.68, 1821.11], ["TopMetal1", 672.68, 2321.11],
    ["TopMetal1", 748.28, 321.11], ["TopMetal1", 748.28, 821.11], ["TopMetal1", 748.28, 1321.11], ["TopMetal1", 748.28, 1821.11], ["TopMetal1", 748.28, 2321.11],
    ["TopMetal1", 823.88, 321.11], ["TopMetal1", 823.88, 821.11], ["TopMetal1", 823.88, 1321.11], ["TopMetal1", 823.88, 1821.11], ["TopMetal1", 823.88, 2321.11],
    ["TopMetal1", 899.48, 321.11], ["TopMetal1", 899.48, 821.11], ["TopMetal1", 899.48, 1321.11], ["TopMetal1", 899.48, 1821.11], ["TopMetal1", 899.48, 2321.11],
    ["TopMetal1", 975.08, 321.11], ["TopMetal1", 975.08, 821.11], ["TopMetal1", 975.08, 1321.11], ["TopMetal1", 975.08, 1821.11], ["TopMetal1", 975.08, 2321.11],
    ["TopMetal1", 1050.68, 321.11], ["TopMetal1", 1050.68, 821.11], ["TopMetal1", 1050.68, 1321.11], ["TopMetal1", 1050.68, 1821.11], ["TopMetal1", 1050.68, 2321.11],
    ["TopMetal1", 1126.28, 321.11], ["TopMetal1", 1126.28, 821.11], ["TopMetal1", 1126.28, 1321.11], ["TopMetal1", 1126.28, 1821.11], ["TopMetal1", 1126.28, 2321.11],
    ["TopMetal1", 1201.88, 321.11], ["TopMetal1", 1201.88, 821.11], ["TopMetal1", 1201.88, 1321.11], ["TopMetal1", 1201.88, 1821.11], ["TopMetal1", 1201.88, 2321.11],
    ["TopMetal1", 1277.48, 321.11], ["TopMetal1", 1277.48, 821.11], ["TopMetal1", 1277.48, 1321.11], ["TopMetal1", 1277.48, 1821.11], ["TopMetal1", 1277.48, 2321.11],
    ["TopMetal1", 1353.08, 321.11], ["TopMetal1", 1353.08, 821.11], ["TopMetal1", 1353.08, 1321.11], ["TopMetal1", 1353.08, 1821.11], ["TopMetal1", 1353.08, 2321.11],
    ["TopMetal1", 1428.68, 321.11], ["TopMetal1", 1428.68, 821.11], ["TopMetal1", 1428.68, 1321.11], ["TopMetal1", 1428.68, 1821.11], ["TopMetal1", 1428.68, 2321.11],
    ["TopMetal1", 1504.28, 321.11], ["TopMetal1", 1504.28, 821.11], ["TopMetal1", 1504.28, 1321.11], ["TopMetal1", 1504.28, 1821.11], ["TopMetal1", 1504.28, 2321.11],
    ["TopMetal1", 1579.88, 321.11], ["TopMetal1", 1579.88, 821.11], ["TopMetal1", 1579.88, 1321.11], ["TopMetal1", 1579.88, 1821.11], ["TopMetal1", 1579.88, 2321.11],
    ["TopMetal1", 1655.48, 320.90], ["TopMetal1", 1655.48, 820.90], ["TopMetal1", 1655.48, 1320.90], ["TopMetal1", 1655.48, 1820.90], ["TopMetal1", 1655.48, 2320.91],
    ["TopMetal1", 1731.08, 320.90], ["TopMetal1", 1731.08, 820.90], ["TopMetal1", 1731.08, 1320.90], ["TopMetal1", 1731.08, 1820.90], ["TopMetal1", 1731.08, 2320.91],
    ["TopMetal1", 1806.68, 320.90], ["TopMetal1", 1806.68, 820.90], ["TopMetal1", 1806.68, 1320.90], ["TopMetal1", 1806.68, 1820.90], ["TopMetal1", 1806.68, 2320.91],
    ["TopMetal1", 1882.28, 320.90], ["TopMetal1", 1882.28, 820.90], ["TopMetal1", 1882.28, 1320.90], ["TopMetal1", 1882.28, 1820.90], ["TopMetal1", 1882.28, 2320.91],
    ["TopMetal1", 1957.88, 320.90], ["TopMetal1", 1957.88, 820.90], ["TopMetal1", 1957.88, 1320.90], ["TopMetal1", 1957.88, 1820.90], ["TopMetal1", 1957.88, 2320.91],
    ["TopMetal1", 2033.48, 320.90], ["TopMetal1", 2033.48, 820.90], ["TopMetal1", 2033.48, 1320.90], ["TopMetal1", 2033.48, 1820.90], ["TopMetal1", 2033.48, 2320.91],
    ["TopMetal1", 2109.08, 320.90], ["TopMetal1", 2109.08, 820.90], ["TopMetal1", 2109.08, 1320.90], ["TopMetal1", 2109.08, 1820.90], ["TopMetal1", 2109.08, 2320.91],
    ["TopMetal1", 2184.68, 320.90], ["TopMetal1", 2184.68, 820.90], ["TopMetal1", 2184.68, 1320.90], ["TopMetal1", 2184.68, 1820.90], ["TopMetal1", 2184.68, 2320.91],
    ["TopMetal1", 2260.28, 320.90], ["TopMetal1", 2260.28, 820.90], ["TopMetal1", 2260.28, 1320.90], ["TopMetal1", 2260.28, 1820.90], ["TopMetal1", 2260.28, 2320.91],
    ["TopMetal1", 2335.88, 320.90], ["TopMetal1", 2335.88, 820.90], ["TopMetal1", 2335.88, 1320.90], ["TopMetal1", 2335.88, 1820.90], ["TopMetal1", 2335.88, 2320.91],
    ["TopMetal1", 2411.48, 321.11], ["TopMetal1", 2411.48, 821.11], ["TopMetal1", 2411.48, 1321.11], ["TopMetal1", 2411.48, 1821.11], ["TopMetal1", 2411.48, 2321.11],
    ["TopMetal1", 2487.08, 321.11], ["TopMetal1", 2487.08, 821.11], ["TopMetal1", 2487.08, 1321.11], ["TopMetal1", 2487.08, 1821.11], ["TopMetal1", 2487.08, 2321.11],
    ["TopMetal1", 2562.68, 321.11], ["TopMetal1", 2562.68, 821.11], ["TopMetal1", 2562.68, 1321.11], ["TopMetal1", 2562.68, 1821.11], ["TopMetal1", 2562.68, 2321.11],
    ["TopMetal1", 2638.28, 321.11], ["TopMetal1", 2638.28, 821.11], ["TopMetal1", 2638.28, 1321.11], ["TopMetal1", 2638.28, 1821.11], ["TopMetal1", 2638.28, 2321.11],
    ["TopMetal1", 2713.88, 321.11], ["TopMetal1", 2713.88, 821.11], ["TopMetal1", 2713.88, 1321.11], ["TopMetal1", 2713.88, 1821.11], ["TopMetal1", 2713.88, 2321.11],
    ["TopMetal1", 2789.48, 321.11], ["TopMetal1", 2789.48, 821.11], ["TopMetal1", 2789.48, 1321.11], ["TopMetal1", 2789.48, 1821.11], ["TopMetal1", 2789.48, 2321.11],
    ["TopMetal1", 2865.08, 321.11], ["TopMetal1", 2865.08, 821.11], ["TopMetal1", 2865.08, 1321.11], ["TopMetal1", 2865.08, 1821.11], ["TopMetal1", 2865.08, 2321.11],
    ["TopMetal1", 2940.68, 321.11], ["TopMetal1", 2940.68, 821.11], ["TopMetal1", 2940.68, 1321.11], ["TopMetal1", 2940.68, 1821.11], ["TopMetal1", 2940.68, 2321.11],
    ["TopMetal1", 3016.28, 321.11], ["TopMetal1", 3016.28, 821.11], ["TopMetal1", 3016.28, 1321.11], ["TopMetal1", 3016.28, 1821.11], ["TopMetal1", 3016.28, 2321.11],
    ["TopMetal1", 3091.88, 321.11], ["TopMetal1", 3091.88, 821.11], ["TopMetal1", 3091.88, 1321.11], ["TopMetal1", 3091.88, 1821.11], ["TopMetal1", 3091.88, 2321.11],
    ["TopMetal1", 3167.48, 321.11], ["TopMetal1", 3167.48, 821.11], ["TopMetal1", 3167.48, 1321.11], ["TopMetal1", 3167.48, 1821.11], ["TopMetal1", 3167.48, 2321.11],
    ["TopMetal1", 3243.08, 321.11], ["TopMetal1", 3243.08, 821.11], ["TopMetal1", 3243.08, 1321.11], ["TopMetal1", 3243.08, 1821.11], ["TopMetal1", 3243.08, 2321.11],
    ["TopMetal1", 3318.68, 321.11], ["TopMetal1", 3318.68, 821.11], ["TopMetal1", 3318.68, 1321.11], ["TopMetal1", 3318.68, 1821.11], ["TopMetal1", 3318.68, 2321.11],
    ["TopMetal1", 3394.28, 321.11], ["TopMetal1", 3394.28, 821.11], ["TopMetal1", 3394.28, 1321.11], ["TopMetal1", 3394.28, 1821.11], ["TopMetal1", 3394.28, 2321.11],
    ["TopMetal1", 3469.88, 321.11], ["TopMetal1", 3469.88, 821.11], ["TopMetal1", 3469.88, 1321.11], ["TopMetal1", 3469.88, 1821.11], ["TopMetal1", 3469.88, 2321.11],
    ["TopMetal1", 3545.48, 321.11], ["TopMetal1", 3545.48, 821.11], ["TopMetal1", 3545.48, 1321.11], ["TopMetal1", 3545.48, 1821.11], ["TopMetal1", 3545.48, 2321.11],
    ["TopMetal1", 3621.08, 321.11], ["TopMetal1", 3621.08, 821.11], ["TopMetal1", 3621.08, 1321.11], ["TopMetal1", 3621.08, 1821.11], ["TopMetal1", 3621.08, 2321.11],
    ["TopMetal1", 3696.68, 175.85], ["TopMetal1", 3696.68, 675.85], ["TopMetal1", 3696.68, 1175.85], ["TopMetal1", 3696.68, 1675.85], ["TopMetal1", 3696.68, 2175.85],
    ["TopMetal1", 3772.28, 175.85], ["TopMetal1", 3772.28, 675.85], ["TopMetal1", 3772.28, 1175.85], ["TopMetal1", 3772.28, 1675.85], ["TopMetal1", 3772.28, 2175.85],
    ["TopMetal1", 3847.88, 175.85], ["TopMetal1", 3847.88, 675.85], ["TopMetal1", 3847.88, 1175.85], ["TopMetal1", 3847.88, 1675.85], ["TopMetal1", 3847.88, 2175.85],
    ["TopMetal1", 3923.48, 175.85], ["TopMetal1", 3923.48, 675.85], ["TopMetal1", 3923.48, 1175.85], ["TopMetal1", 3923.48, 1675.85], ["TopMetal1", 3923.48, 2175.85],
]

[[mode]]
name = "func"
sdc = ["constraints/ima_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ima_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Scan chains are swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted by the layout flow; functional mode holds scan_en and scan_mode low"

# Inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts on apb_psel alone and ends on the registered apb_pready (Dundalk-IMA interface, Ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has a field in bits 30 and 29, which ignore writes (Dundalk-IMA interface, Registers)"

# Register crossing: four-phase request and acknowledge through ima_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.request", "u_apb_cdc.reset_ack"]
reason = "request and reset acknowledge of the register crossing, from apb_clk into clk through ima_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.core_flag*", "u_apb_cdc.core_busy", "u_apb_cdc.core_done"]
reason = "core reset flag, busy and done, from clk into apb_clk through ima_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.hold_write", "u_apb_cdc.hold_address", "u_apb_cdc.hold_write_data"]
reason = "held in apb_clk while the request is up; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.hold_read_data", "u_apb_cdc.hold_error"]
reason = "held in clk while done is up; the APB side reads them only on the synchronized done or reset flag"

# Resets: each raw reset reaches only its own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through ima_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets inactive while the chains shift"

# Port budgets the specification leaves open: scan ports in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of the chip around the block (Dundalk-IMA plan, Floorplan)
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "apb_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "apb_p*"
driver = "sg13g2_buf_4"
load_ff = 55

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_4"
load_ff = 55

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Coverage left out where no input reaches
[[coverage.exclude]]
module = "ima_ptab"
text = ["default: begin"]
reason = "the contexts raise a map event only with operations 1 to 5, so the default arm of the event decoder is never taken"

[vars]
variant = ""

# Drain runs, and rises from D = 7 and from an upstream map still in start-up. design.json holds
# twelve runs, the most that the bench check takes.
[[extra_bench]]
top = "ima_tb"
files = ["tb/ima_model.sv", "tb/ima_far_end.sv", "tb/ima_tb.sv"]
plusargs = ["+test=drain_shared", "+test=drain_full", "+test=drain_many", "+test=rises"]
timescale = "1ns/1ps"
