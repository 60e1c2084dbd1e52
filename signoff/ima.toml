# Dundalk-IMA sign-off configuration
include = "signoff/ima.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# Workload and the chip's feed points, every 500 um along each TopMetal1 strap
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
    ["TopMetal1", 30.08, 324.89], ["TopMetal1", 30.08, 824.89], ["TopMetal1", 30.08, 1324.89], ["TopMetal1", 30.08, 1824.89], ["TopMetal1", 30.08, 2324.89],
    ["TopMetal1", 105.68, 324.89], ["TopMetal1", 105.68, 824.89], ["TopMetal1", 105.68, 1324.89], ["TopMetal1", 105.68, 1824.89], ["TopMetal1", 105.68, 2324.89],
    ["TopMetal1", 181.28, 324.89], ["TopMetal1", 181.28, 824.89], ["TopMetal1", 181.28, 1324.89], ["TopMetal1", 181.28, 1824.89], ["TopMetal1", 181.28, 2324.89],
    ["TopMetal1", 256.88, 324.89], ["TopMetal1", 256.88, 824.89], ["TopMetal1", 256.88, 1324.89], ["TopMetal1", 256.88, 1824.89], ["TopMetal1", 256.88, 2324.89],
    ["TopMetal1", 332.48, 324.89], ["TopMetal1", 332.48, 824.89], ["TopMetal1", 332.48, 1324.89], ["TopMetal1", 332.48, 1824.89], ["TopMetal1", 332.48, 2324.89],
    ["TopMetal1", 408.08, 324.89], ["TopMetal1", 408.08, 824.89], ["TopMetal1", 408.08, 1324.89], ["TopMetal1", 408.08, 1824.89], ["TopMetal1", 408.08, 2324.89],
    ["TopMetal1", 483.68, 324.89], ["TopMetal1", 483.68, 824.89], ["TopMetal1", 483.68, 1324.89], ["TopMetal1", 483.68, 1824.89], ["TopMetal1", 483.68, 2324.89],
    ["TopMetal1", 559.28, 324.89], ["TopMetal1", 559.28, 824.89], ["TopMetal1", 559.28, 1324.89], ["TopMetal1", 559.28, 1824.89], ["TopMetal1", 559.28, 2324.89],
    ["TopMetal1", 634.88, 324.89], ["TopMetal1", 634.88, 824.89], ["TopMetal1", 634.88, 1324.89], ["TopMetal1", 634.88, 1824.89], ["TopMetal1", 634.88, 2324.89],
    ["TopMetal1", 710.48, 324.89], ["TopMetal1", 710.48, 824.89], ["TopMetal1", 710.48, 1324.89], ["TopMetal1", 710.48, 1824.89], ["TopMetal1", 710.48, 2324.89],
    ["TopMetal1", 786.08, 324.89], ["TopMetal1", 786.08, 824.89], ["TopMetal1", 786.08, 1324.89], ["TopMetal1", 786.08, 1824.89], ["TopMetal1", 786.08, 2324.89],
    ["TopMetal1", 861.68, 324.89], ["TopMetal1", 861.68, 824.89], ["TopMetal1", 861.68, 1324.89], ["TopMetal1", 861.68, 1824.89], ["TopMetal1", 861.68, 2324.89],
    ["TopMetal1", 937.28, 324.89], ["TopMetal1", 937.28, 824.89], ["TopMetal1", 937.28, 1324.89], ["TopMetal1", 937.28, 1824.89], ["TopMetal1", 937.28, 2324.89],
    ["TopMetal1", 1012.88, 324.89], ["TopMetal1", 1012.88, 824.89], ["TopMetal1", 1012.88, 1324.89], ["TopMetal1", 1012.88, 1824.89], ["TopMetal1", 1012.88, 2324.89],
    ["TopMetal1", 1088.48, 324.89], ["TopMetal1", 1088.48, 824.89], ["TopMetal1", 1088.48, 1324.89], ["TopMetal1", 1088.48, 1824.89], ["TopMetal1", 1088.48, 2324.89],
    ["TopMetal1", 1164.08, 324.89], ["TopMetal1", 1164.08, 824.89], ["TopMetal1", 1164.08, 1324.89], ["TopMetal1", 1164.08, 1824.89], ["TopMetal1", 1164.08, 2324.89],
    ["TopMetal1", 1239.68, 324.89], ["TopMetal1", 1239.68, 824.89], ["TopMetal1", 1239.68, 1324.89], ["TopMetal1", 1239.68, 1824.89], ["TopMetal1", 1239.68, 2324.89],
    ["TopMetal1", 1315.28, 324.89], ["TopMetal1", 1315.28, 824.89], ["TopMetal1", 1315.28, 1324.89], ["TopMetal1", 1315.28, 1824.89], ["TopMetal1", 1315.28, 2324.89],
    ["TopMetal1", 1390.88, 324.89], ["TopMetal1", 1390.88, 824.89], ["TopMetal1", 1390.88, 1324.89], ["TopMetal1", 1390.88, 1824.89], ["TopMetal1", 1390.88, 2324.89],
    ["TopMetal1", 1466.48, 324.89], ["TopMetal1", 1466.48, 824.89], ["TopMetal1", 1466.48, 1324.89], ["TopMetal1", 1466.48, 1824.89], ["TopMetal1", 1466.48, 2324.89],
    ["TopMetal1", 1542.08, 324.89], ["TopMetal1", 1542.08, 824.89], ["TopMetal1", 1542.08, 1324.89], ["TopMetal1", 1542.08, 1824.89], ["TopMetal1", 1542.08, 2324.89],
    ["TopMetal1", 1617.68, 324.89], ["TopMetal1", 1617.68, 824.89], ["TopMetal1", 1617.68, 1324.89], ["TopMetal1", 1617.68, 1824.89], ["TopMetal1", 1617.68, 2324.89],
    ["TopMetal1", 1693.28, 324.89], ["TopMetal1", 1693.28, 824.89], ["TopMetal1", 1693.28, 1324.89], ["TopMetal1", 1693.28, 1824.89], ["TopMetal1", 1693.28, 2324.89],
    ["TopMetal1", 1768.88, 324.89], ["TopMetal1", 1768.88, 824.89], ["TopMetal1", 1768.88, 1324.89], ["TopMetal1", 1768.88, 1824.89], ["TopMetal1", 1768.88, 2324.89],
    ["TopMetal1", 1844.48, 324.89], ["TopMetal1", 1844.48, 824.89], ["TopMetal1", 1844.48, 1324.89], ["TopMetal1", 1844.48, 1824.89], ["TopMetal1", 1844.48, 2324.89],
    ["TopMetal1", 1920.08, 324.89], ["TopMetal1", 1920.08, 824.89], ["TopMetal1", 1920.08, 1324.89], ["TopMetal1", 1920.08, 1824.89], ["TopMetal1", 1920.08, 2324.89],
    ["TopMetal1", 1995.68, 324.89], ["TopMetal1", 1995.68, 824.89], ["TopMetal1", 1995.68, 1324.89], ["TopMetal1", 1995.68, 1824.89], ["TopMetal1", 1995.68, 2324.89],
    ["TopMetal1", 2071.28, 324.89], ["TopMetal1", 2071.28, 824.89], ["TopMetal1", 2071.28, 1324.89], ["TopMetal1", 2071.28, 1824.89], ["TopMetal1", 2071.28, 2324.89],
    ["TopMetal1", 2146.88, 324.89], ["TopMetal1", 2146.88, 824.89], ["TopMetal1", 2146.88, 1324.89], ["TopMetal1", 2146.88, 1824.89], ["TopMetal1", 2146.88, 2324.89],
    ["TopMetal1", 2222.48, 324.89], ["TopMetal1", 2222.48, 824.89], ["TopMetal1", 2222.48, 1324.89], ["TopMetal1", 2222.48, 1824.89], ["TopMetal1", 2222.48, 2324.89],
    ["TopMetal1", 2298.08, 324.89], ["TopMetal1", 2298.08, 824.89], ["TopMetal1", 2298.08, 1324.89], ["TopMetal1", 2298.08, 1824.89], ["TopMetal1", 2298.08, 2324.89],
    ["TopMetal1", 2373.68, 324.89], ["TopMetal1", 2373.68, 824.89], ["TopMetal1", 2373.68, 1324.89], ["TopMetal1", 2373.68, 1824.89], ["TopMetal1", 2373.68, 2324.89],
    ["TopMetal1", 2449.28, 324.89], ["TopMetal1", 2449.28, 824.89], ["TopMetal1", 2449.28, 1324.89], ["TopMetal1", 2449.28, 1824.89], ["TopMetal1", 2449.28, 2324.89],
    ["TopMetal1", 2524.88, 324.89], ["TopMetal1", 2524.88, 824.89], ["TopMetal1", 2524.88, 1324.89], ["TopMetal1", 2524.88, 1824.89], ["TopMetal1", 2524.88, 2324.89],
    ["TopMetal1", 2600.48, 324.89], ["TopMetal1", 2600.48, 824.89], ["TopMetal1", 2600.48, 1324.89], ["TopMetal1", 2600.48, 1824.89], ["TopMetal1", 2600.48, 2324.89],
    ["TopMetal1", 2676.08, 324.89], ["TopMetal1", 2676.08, 824.89], ["TopMetal1", 2676.08, 1324.89], ["TopMetal1", 2676.08, 1824.89], ["TopMetal1", 2676.08, 2324.89],
    ["TopMetal1", 2751.68, 324.89], ["TopMetal1", 2751.68, 824.89], ["TopMetal1", 2751.68, 1324.89], ["TopMetal1", 2751.68, 1824.89], ["TopMetal1", 2751.68, 2324.89],
    ["TopMetal1", 2827.28, 324.89], ["TopMetal1", 2827.28, 824.89], ["TopMetal1", 2827.28, 1324.89], ["TopMetal1", 2827.28, 1824.89], ["TopMetal1", 2827.28, 2324.89],
    ["TopMetal1", 2902.88, 324.89], ["TopMetal1", 2902.88, 824.89], ["TopMetal1", 2902.88, 1324.89], ["TopMetal1", 2902.88, 1824.89], ["TopMetal1", 2902.88, 2324.89],
    ["TopMetal1", 2978.48, 324.89], ["TopMetal1", 2978.48, 824.89], ["TopMetal1", 2978.48, 1324.89], ["TopMetal1", 2978.48, 1824.89], ["TopMetal1", 2978.48, 2324.89],
    ["TopMetal1", 3054.08, 324.89], ["TopMetal1", 3054.08, 824.89], ["TopMetal1", 3054.08, 1324.89], ["TopMetal1", 3054.08, 1824.89], ["TopMetal1", 3054.08, 2324.89],
    ["TopMetal1", 3129.68, 324.89], ["TopMetal1", 3129.68, 824.89], ["TopMetal1", 3129.68, 1324.89], ["TopMetal1", 3129.68, 1824.89], ["TopMetal1", 3129.68, 2324.89],
    ["TopMetal1", 3205.28, 325.10], ["TopMetal1", 3205.28, 825.10], ["TopMetal1", 3205.28, 1325.10], ["TopMetal1", 3205.28, 1825.10], ["TopMetal1", 3205.28, 2325.09],
    ["TopMetal1", 3280.88, 325.10], ["TopMetal1", 3280.88, 825.10], ["TopMetal1", 3280.88, 1325.10], ["TopMetal1", 3280.88, 1825.10], ["TopMetal1", 3280.88, 2325.09],
    ["TopMetal1", 3356.48, 325.10], ["TopMetal1", 3356.48, 825.10], ["TopMetal1", 3356.48, 1325.10], ["TopMetal1", 3356.48, 1825.10], ["TopMetal1", 3356.48, 2325.09],
    ["TopMetal1", 3432.08, 325.10], ["TopMetal1", 3432.08, 825.10], ["TopMetal1", 3432.08, 1325.10], ["TopMetal1", 3432.08, 1825.10], ["TopMetal1", 3432.08, 2325.09],
    ["TopMetal1", 3507.68, 325.10], ["TopMetal1", 3507.68, 825.10], ["TopMetal1", 3507.68, 1325.10], ["TopMetal1", 3507.68, 1825.10], ["TopMetal1", 3507.68, 2325.09],
    ["TopMetal1", 3583.28, 325.10], ["TopMetal1", 3583.28, 825.10], ["TopMetal1", 3583.28, 1325.10], ["TopMetal1", 3583.28, 1825.10], ["TopMetal1", 3583.28, 2325.09],
    ["TopMetal1", 3658.88, 179.63], ["TopMetal1", 3658.88, 679.63], ["TopMetal1", 3658.88, 1179.63], ["TopMetal1", 3658.88, 1679.63], ["TopMetal1", 3658.88, 2179.63],
    ["TopMetal1", 3734.48, 179.63], ["TopMetal1", 3734.48, 679.63], ["TopMetal1", 3734.48, 1179.63], ["TopMetal1", 3734.48, 1679.63], ["TopMetal1", 3734.48, 2179.63],
    ["TopMetal1", 3810.08, 179.63], ["TopMetal1", 3810.08, 679.63], ["TopMetal1", 3810.08, 1179.63], ["TopMetal1", 3810.08, 1679.63], ["TopMetal1", 3810.08, 2179.63],
    ["TopMetal1", 3885.68, 179.63], ["TopMetal1", 3885.68, 679.63], ["TopMetal1", 3885.68, 1179.63], ["TopMetal1", 3885.68, 1679.63], ["TopMetal1", 3885.68, 2179.63],
]
sources.VSS = [
    ["TopMetal1", 67.88, 324.89], ["TopMetal1", 67.88, 824.89], ["TopMetal1", 67.88, 1324.89], ["TopMetal1", 67.88, 1824.89], ["TopMetal1", 67.88, 2324.89],
    ["TopMetal1", 143.48, 324.89], ["TopMetal1", 143.48, 824.89], ["TopMetal1", 143.48, 1324.89], ["TopMetal1", 143.48, 1824.89], ["TopMetal1", 143.48, 2324.89],
    ["TopMetal1", 219.08, 324.89], ["TopMetal1", 219.08, 824.89], ["TopMetal1", 219.08, 1324.89], ["TopMetal1", 219.08, 1824.89], ["TopMetal1", 219.08, 2324.89],
    ["TopMetal1", 294.68, 324.89], ["TopMetal1", 294.68, 824.89], ["TopMetal1", 294.68, 1324.89], ["TopMetal1", 294.68, 1824.89], ["TopMetal1", 294.68, 2324.89],
    ["TopMetal1", 370.28, 324.89], ["TopMetal1", 370.28, 824.89], ["TopMetal1", 370.28, 1324.89], ["TopMetal1", 370.28, 1824.89], ["TopMetal1", 370.28, 2324.89],
    ["TopMetal1", 445.88, 324.89], ["TopMetal1", 445.88, 824.89], ["TopMetal1", 445.88, 1324.89], ["TopMetal1", 445.88, 1824.89], ["TopMetal1", 445.88, 2324.89],
    ["TopMetal1", 521.48, 324.89], ["TopMetal1", 521.48, 824.89], ["TopMetal1", 521.48, 1324.89], ["TopMetal1", 521.48, 1824.89], ["TopMetal1", 521.48, 2324.89],
    ["TopMetal1", 597.08, 324.89], ["TopMetal1", 597.08, 824.89], ["TopMetal1", 597.08, 1324.89], ["TopMetal1", 597.08, 1824.89], ["TopMetal1", 597.08, 2324.89],
    ["TopMetal1", 672.68, 324.89], ["TopMetal1", 672.68, 824.89], ["TopMetal1", 672.68, 1324.89], ["TopMetal1", 672.68, 1824.89], ["TopMetal1", 672.68, 2324.89],
    ["TopMetal1", 748.28, 324.89], ["TopMetal1", 748.28, 824.89], ["TopMetal1", 748.28, 1324.89], ["TopMetal1", 748.28, 1824.89], ["TopMetal1", 748.28, 2324.89],
    ["TopMetal1", 823.88, 324.89], ["TopMetal1", 823.88, 824.89], ["TopMetal1", 823.88, 1324.89], ["TopMetal1", 823.88, 1824.89], ["TopMetal1", 823.88, 2324.89],
    ["TopMetal1", 899.48, 324.89], ["TopMetal1", 899.48, 824.89], ["TopMetal1", 899.48, 1324.89], ["TopMetal1", 899.48, 1824.89], ["TopMetal1", 899.48, 2324.89],
    ["TopMetal1", 975.08, 324.89], ["TopMetal1", 975.08, 824.89], ["TopMetal1", 975.08, 1324.89], ["TopMetal1", 975.08, 1824.89], ["TopMetal1", 975.08, 2324.89],
    ["TopMetal1", 1050.68, 324.89], ["TopMetal1", 1050.68, 824.89], ["TopMetal1", 1050.68, 1324.89], ["TopMetal1", 1050.68, 1824.89], ["TopMetal1", 1050.68, 2324.89],
    ["TopMetal1", 1126.28, 324.89], ["TopMetal1", 1126.28, 824.89], ["TopMetal1", 1126.28, 1324.89], ["TopMetal1", 1126.28, 1824.89], ["TopMetal1", 1126.28, 2324.89],
    ["TopMetal1", 1201.88, 324.89], ["TopMetal1", 1201.88, 824.89], ["TopMetal1", 1201.88, 1324.89], ["TopMetal1", 1201.88, 1824.89], ["TopMetal1", 1201.88, 2324.89],
    ["TopMetal1", 1277.48, 324.89], ["TopMetal1", 1277.48, 824.89], ["TopMetal1", 1277.48, 1324.89], ["TopMetal1", 1277.48, 1824.89], ["TopMetal1", 1277.48, 2324.89],
    ["TopMetal1", 1353.08, 324.89], ["TopMetal1", 1353.08, 824.89], ["TopMetal1", 1353.08, 1324.89], ["TopMetal1", 1353.08, 1824.89], ["TopMetal1", 1353.08, 2324.89],
    ["TopMetal1", 1428.68, 324.89], ["TopMetal1", 1428.68, 824.89], ["TopMetal1", 1428.68, 1324.89], ["TopMetal1", 1428.68, 1824.89], ["TopMetal1", 1428.68, 2324.89],
    ["TopMetal1", 1504.28, 324.89], ["TopMetal1", 1504.28, 824.89], ["TopMetal1", 1504.28, 1324.89], ["TopMetal1", 1504.28, 1824.89], ["TopMetal1", 1504.28, 2324.89],
    ["TopMetal1", 1579.88, 324.89], ["TopMetal1", 1579.88, 824.89], ["TopMetal1", 1579.88, 1324.89], ["TopMetal1", 1579.88, 1824.89], ["TopMetal1", 1579.88, 2324.89],
    ["TopMetal1", 1655.48, 324.69], ["TopMetal1", 1655.48, 824.68], ["TopMetal1", 1655.48, 1324.68], ["TopMetal1", 1655.48, 1824.68], ["TopMetal1", 1655.48, 2324.68],
    ["TopMetal1", 1731.08, 324.69], ["TopMetal1", 1731.08, 824.68], ["TopMetal1", 1731.08, 1324.68], ["TopMetal1", 1731.08, 1824.68], ["TopMetal1", 1731.08, 2324.68],
    ["TopMetal1", 1806.68, 324.69], ["TopMetal1", 1806.68, 824.68], ["TopMetal1", 1806.68, 1324.68], ["TopMetal1", 1806.68, 1824.68], ["TopMetal1", 1806.68, 2324.68],
    ["TopMetal1", 1882.28, 324.69], ["TopMetal1", 1882.28, 824.68], ["TopMetal1", 1882.28, 1324.68], ["TopMetal1", 1882.28, 1824.68], ["TopMetal1", 1882.28, 2324.68],
    ["TopMetal1", 1957.88, 324.69], ["TopMetal1", 1957.88, 824.68], ["TopMetal1", 1957.88, 1324.68], ["TopMetal1", 1957.88, 1824.68], ["TopMetal1", 1957.88, 2324.68],
    ["TopMetal1", 2033.48, 324.69], ["TopMetal1", 2033.48, 824.68], ["TopMetal1", 2033.48, 1324.68], ["TopMetal1", 2033.48, 1824.68], ["TopMetal1", 2033.48, 2324.68],
    ["TopMetal1", 2109.08, 324.69], ["TopMetal1", 2109.08, 824.68], ["TopMetal1", 2109.08, 1324.68], ["TopMetal1", 2109.08, 1824.68], ["TopMetal1", 2109.08, 2324.68],
    ["TopMetal1", 2184.68, 324.69], ["TopMetal1", 2184.68, 824.68], ["TopMetal1", 2184.68, 1324.68], ["TopMetal1", 2184.68, 1824.68], ["TopMetal1", 2184.68, 2324.68],
    ["TopMetal1", 2260.28, 324.69], ["TopMetal1", 2260.28, 824.68], ["TopMetal1", 2260.28, 1324.68], ["TopMetal1", 2260.28, 1824.68], ["TopMetal1", 2260.28, 2324.68],
    ["TopMetal1", 2335.88, 324.69], ["TopMetal1", 2335.88, 824.68], ["TopMetal1", 2335.88, 1324.68], ["TopMetal1", 2335.88, 1824.68], ["TopMetal1", 2335.88, 2324.68],
    ["TopMetal1", 2411.48, 324.89], ["TopMetal1", 2411.48, 824.89], ["TopMetal1", 2411.48, 1324.89], ["TopMetal1", 2411.48, 1824.89], ["TopMetal1", 2411.48, 2324.89],
    ["TopMetal1", 2487.08, 324.89], ["TopMetal1", 2487.08, 824.89], ["TopMetal1", 2487.08, 1324.89], ["TopMetal1", 2487.08, 1824.89], ["TopMetal1", 2487.08, 2324.89],
    ["TopMetal1", 2562.68, 324.89], ["TopMetal1", 2562.68, 824.89], ["TopMetal1", 2562.68, 1324.89], ["TopMetal1", 2562.68, 1824.89], ["TopMetal1", 2562.68, 2324.89],
    ["TopMetal1", 2638.28, 324.89], ["TopMetal1", 2638.28, 824.89], ["TopMetal1", 2638.28, 1324.89], ["TopMetal1", 2638.28, 1824.89], ["TopMetal1", 2638.28, 2324.89],
    ["TopMetal1", 2713.88, 324.89], ["TopMetal1", 2713.88, 824.89], ["TopMetal1", 2713.88, 1324.89], ["TopMetal1", 2713.88, 1824.89], ["TopMetal1", 2713.88, 2324.89],
    ["TopMetal1", 2789.48, 324.89], ["TopMetal1", 2789.48, 824.89], ["TopMetal1", 2789.48, 1324.89], ["TopMetal1", 2789.48, 1824.89], ["TopMetal1", 2789.48, 2324.89],
    ["TopMetal1", 2865.08, 324.89], ["TopMetal1", 2865.08, 824.89], ["TopMetal1", 2865.08, 1324.89], ["TopMetal1", 2865.08, 1824.89], ["TopMetal1", 2865.08, 2324.89],
    ["TopMetal1", 2940.68, 324.89], ["TopMetal1", 2940.68, 824.89], ["TopMetal1", 2940.68, 1324.89], ["TopMetal1", 2940.68, 1824.89], ["TopMetal1", 2940.68, 2324.89],
    ["TopMetal1", 3016.28, 324.89], ["TopMetal1", 3016.28, 824.89], ["TopMetal1", 3016.28, 1324.89], ["TopMetal1", 3016.28, 1824.89], ["TopMetal1", 3016.28, 2324.89],
    ["TopMetal1", 3091.88, 324.89], ["TopMetal1", 3091.88, 824.89], ["TopMetal1", 3091.88, 1324.89], ["TopMetal1", 3091.88, 1824.89], ["TopMetal1", 3091.88, 2324.89],
    ["TopMetal1", 3167.48, 324.89], ["TopMetal1", 3167.48, 824.89], ["TopMetal1", 3167.48, 1324.89], ["TopMetal1", 3167.48, 1824.89], ["TopMetal1", 3167.48, 2324.89],
    ["TopMetal1", 3243.08, 324.89], ["TopMetal1", 3243.08, 824.89], ["TopMetal1", 3243.08, 1324.89], ["TopMetal1", 3243.08, 1824.89], ["TopMetal1", 3243.08, 2324.89],
    ["TopMetal1", 3318.68, 324.89], ["TopMetal1", 3318.68, 824.89], ["TopMetal1", 3318.68, 1324.89], ["TopMetal1", 3318.68, 1824.89], ["TopMetal1", 3318.68, 2324.89],
    ["TopMetal1", 3394.28, 324.89], ["TopMetal1", 3394.28, 824.89], ["TopMetal1", 3394.28, 1324.89], ["TopMetal1", 3394.28, 1824.89], ["TopMetal1", 3394.28, 2324.89],
    ["TopMetal1", 3469.88, 324.89], ["TopMetal1", 3469.88, 824.89], ["TopMetal1", 3469.88, 1324.89], ["TopMetal1", 3469.88, 1824.89], ["TopMetal1", 3469.88, 2324.89],
    ["TopMetal1", 3545.48, 324.89], ["TopMetal1", 3545.48, 824.89], ["TopMetal1", 3545.48, 1324.89], ["TopMetal1", 3545.48, 1824.89], ["TopMetal1", 3545.48, 2324.89],
    ["TopMetal1", 3621.08, 324.89], ["TopMetal1", 3621.08, 824.89], ["TopMetal1", 3621.08, 1324.89], ["TopMetal1", 3621.08, 1824.89], ["TopMetal1", 3621.08, 2324.89],
    ["TopMetal1", 3696.68, 179.63], ["TopMetal1", 3696.68, 679.63], ["TopMetal1", 3696.68, 1179.63], ["TopMetal1", 3696.68, 1679.63], ["TopMetal1", 3696.68, 2179.63],
    ["TopMetal1", 3772.28, 179.63], ["TopMetal1", 3772.28, 679.63], ["TopMetal1", 3772.28, 1179.63], ["TopMetal1", 3772.28, 1679.63], ["TopMetal1", 3772.28, 2179.63],
    ["TopMetal1", 3847.88, 179.63], ["TopMetal1", 3847.88, 679.63], ["TopMetal1", 3847.88, 1179.63], ["TopMetal1", 3847.88, 1679.63], ["TopMetal1", 3847.88, 2179.63],
    ["TopMetal1", 3923.48, 179.63], ["TopMetal1", 3923.48, 679.63], ["TopMetal1", 3923.48, 1179.63], ["TopMetal1", 3923.48, 1679.63], ["TopMetal1", 3923.48, 2179.63],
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
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has a field in bits 30 to 28, which ignore writes (Dundalk-IMA interface, Registers)"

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

# DRC without the extra rules, as at a release of this size
[decks]
extra_rules = false

# Coverage left out where no input reaches
[[coverage.exclude]]
module = "ima_ptab"
text = ["default: begin"]
reason = "the contexts raise a map event only with operations 1 to 5, so the default arm of the event decoder is never taken"
