# Feed points on the TopMetal1 straps, one every 100.0 um, written by flow/pdn.tcl
[power]
sources.VDD = [["TopMetal1", 3016.28, 61.34], ["TopMetal1", 3016.28, 161.34], ["TopMetal1", 3016.28, 261.34], ["TopMetal1", 3016.28, 361.34], ["TopMetal1", 3016.28, 461.34], ["TopMetal1", 3016.28, 561.34], ["TopMetal1", 3016.28, 661.34], ["TopMetal1", 3016.28, 761.34], ["TopMetal1", 3016.28, 861.34], ["TopMetal1", 3016.28, 961.34], ["TopMetal1", 3016.28, 1061.34], ["TopMetal1", 3016.28, 1161.34], ["TopMetal1", 3016.28, 1261.34], ["TopMetal1", 3016.28, 1361.34], ["TopMetal1", 3016.28, 1461.34], ["TopMetal1", 2940.68, 61.34], ["TopMetal1", 2940.68, 161.34], ["TopMetal1", 2940.68, 261.34], ["TopMetal1", 2940.68, 361.34], ["TopMetal1", 2940.68, 461.34], ["TopMetal1", 2940.68, 561.34], ["TopMetal1", 2940.68, 661.34], ["TopMetal1", 2940.68, 761.34], ["TopMetal1", 2940.68, 861.34], ["TopMetal1", 2940.68, 961.34], ["TopMetal1", 2940.68, 1061.34], ["TopMetal1", 2940.68, 1161.34], ["TopMetal1", 2940.68, 1261.34], ["TopMetal1", 2940.68, 1361.34], ["TopMetal1", 2940.68, 1461.34], ["TopMetal1", 2865.08, 61.34], ["TopMetal1", 2865.08, 161.34], ["TopMetal1", 2865.08, 261.34], ["TopMetal1", 2865.08, 361.34], ["TopMetal1", 2865.08, 461.34], ["TopMetal1", 2865.08, 561.34], ["TopMetal1", 2865.08, 661.34], ["TopMetal1", 2865.08, 761.34], ["TopMetal1", 2865.08, 861.34], ["TopMetal1", 2865.08, 961.34], ["TopMetal1", 2865.08, 1061.34], ["TopMetal1", 2865.08, 1161.34], ["TopMetal1", 2865.08, 1261.34], ["TopMetal1", 2865.08, 1361.34], ["TopMetal1", 2865.08, 1461.34], ["TopMetal1", 2789.48, 61.34], ["TopMetal1", 2789.48, 161.34], ["TopMetal1", 2789.48, 261.34], ["TopMetal1", 2789.48, 361.34], ["TopMetal1", 2789.48, 461.34], ["TopMetal1", 2789.48, 561.34], ["TopMetal1", 2789.48, 661.34], ["TopMetal1", 2789.48, 761.34], ["TopMetal1", 2789.48, 861.34], ["TopMetal1", 2789.48, 961.34], ["TopMetal1", 2789.48, 1061.34], ["TopMetal1", 2789.48, 1161.34], ["TopMetal1", 2789.48, 1261.34], ["TopMetal1", 2789.48, 1361.34], ["TopMetal1", 2789.48, 1461.34], ["TopMetal1", 2713.88, 61.34], ["TopMetal1", 2713.88, 161.34], ["TopMetal1", 2713.88, 261.34], ["TopMetal1", 2713.88, 361.34], ["TopMetal1", 2713.88, 461.34], ["TopMetal1", 2713.88, 561.34], ["TopMetal1", 2713.88, 661.34], ["TopMetal1", 2713.88, 761.34], ["TopMetal1", 2713.88, 861.34], ["TopMetal1", 2713.88, 961.34], ["TopMetal1", 2713.88, 1061.34], ["TopMetal1", 2713.88, 1161.34], ["TopMetal1", 2713.88, 1261.34], ["TopMetal1", 2713.88, 1361.34], ["TopMetal1", 2713.88, 1461.34], ["TopMetal1", 2638.28, 61.34], ["TopMetal1", 2638.28, 161.34], ["TopMetal1", 2638.28, 261.34], ["TopMetal1", 2638.28, 361.34], ["TopMetal1", 2638.28, 461.34], ["TopMetal1", 2638.28, 561.34], ["TopMetal1", 2638.28, 661.34], ["TopMetal1", 2638.28, 761.34], ["TopMetal1", 2638.28, 861.34], ["TopMetal1", 2638.28, 961.34], ["TopMetal1", 2638.28, 1061.34], ["TopMetal1", 2638.28, 1161.34], ["TopMetal1", 2638.28, 1261.34], ["TopMetal1", 2638.28, 1361.34], ["TopMetal1", 2638.28, 1461.34], ["TopMetal1", 2562.68, 61.34], ["TopMetal1", 2562.68, 161.34], ["TopMetal1", 2562.68, 261.34], ["TopMetal1", 2562.68, 361.34], ["TopMetal1", 2562.68, 461.34], ["TopMetal1", 2562.68, 561.34], ["TopMetal1", 2562.68, 661.34], ["TopMetal1", 2562.68, 761.34], ["TopMetal1", 2562.68, 861.34], ["TopMetal1", 2562.68, 961.34], ["TopMetal1", 2562.68, 1061.34], ["TopMetal1", 2562.68, 1161.34], ["TopMetal1", 2562.68, 1261.34], ["TopMetal1", 2562.68, 1361.34], ["TopMetal1", 2562.68, 1461.34], ["TopMetal1", 2487.08, 61.34], ["TopMetal1", 2487.08, 161.34], ["TopMetal1", 2487.08, 261.34], ["TopMetal1", 2487.08, 361.34], ["TopMetal1", 2487.08, 461.34], ["TopMetal1", 2487.08, 561.34], ["TopMetal1", 2487.08, 661.34], ["TopMetal1", 2487.08, 761.34], ["TopMetal1", 2487.08, 861.34], ["TopMetal1", 2487.08, 961.34], ["TopMetal1", 2487.08, 1061.34], ["TopMetal1", 2487.08, 1161.34], ["TopMetal1", 2487.08, 1261.34], ["TopMetal1", 2487.08, 1361.34], ["TopMetal1", 2487.08, 1461.34], ["TopMetal1", 2411.48, 61.34], ["TopMetal1", 2411.48, 161.34], ["TopMetal1", 2411.48, 261.34], ["TopMetal1", 2411.48, 361.34], ["TopMetal1", 2411.48, 461.34], ["TopMetal1", 2411.48, 561.34], ["TopMetal1", 2411.48, 661.34], ["TopMetal1", 2411.48, 761.34], ["TopMetal1", 2411.48, 861.34], ["TopMetal1", 2411.48, 961.34], ["TopMetal1", 2411.48, 1061.34], ["TopMetal1", 2411.48, 1161.34], ["TopMetal1", 2411.48, 1261.34], ["TopMetal1", 2411.48, 1361.34], ["TopMetal1", 2411.48, 1461.34], ["TopMetal1", 2335.88, 61.34], ["TopMetal1", 2335.88, 161.34], ["TopMetal1", 2335.88, 261.34], ["TopMetal1", 2335.88, 361.34], ["TopMetal1", 2335.88, 461.34], ["TopMetal1", 2335.88, 561.34], ["TopMetal1", 2335.88, 661.34], ["TopMetal1", 2335.88, 761.34], ["TopMetal1", 2335.88, 861.34], ["TopMetal1", 2335.88, 961.34], ["TopMetal1", 2335.88, 1061.34], ["TopMetal1", 2335.88, 1161.34], ["TopMetal1", 2335.88, 1261.34], ["TopMetal1", 2335.88, 1361.34], ["TopMetal1", 2335.88, 1461.34], ["TopMetal1", 2260.28, 61.34], ["TopMetal1", 2260.28, 161.34], ["TopMetal1", 2260.28, 261.34], ["TopMetal1", 2260.28, 361.34], ["TopMetal1", 2260.28, 461.34], ["TopMetal1", 2260.28, 561.34], ["TopMetal1", 2260.28, 661.34], ["TopMetal1", 2260.28, 761.34], ["TopMetal1", 2260.28, 861.34], ["TopMetal1", 2260.28, 961.34], ["TopMetal1", 2260.28, 1061.34], ["TopMetal1", 2260.28, 1161.34], ["TopMetal1", 2260.28, 1261.34], ["TopMetal1", 2260.28, 1361.34], ["TopMetal1", 2260.28, 1461.34], ["TopMetal1", 2184.68, 61.34], ["TopMetal1", 2184.68, 161.34], ["TopMetal1", 2184.68, 261.34], ["TopMetal1", 2184.68, 361.34], ["TopMetal1", 2184.68, 461.34], ["TopMetal1", 2184.68, 561.34], ["TopMetal1", 2184.68, 661.34], ["TopMetal1", 2184.68, 761.34], ["TopMetal1", 2184.68, 861.34], ["TopMetal1", 2184.68, 961.34], ["TopMetal1", 2184.68, 1061.34], ["TopMetal1", 2184.68, 1161.34], ["TopMetal1", 2184.68, 1261.34], ["TopMetal1", 2184.68, 1361.34], ["TopMetal1", 2184.68, 1461.34], ["TopMetal1", 2109.08, 61.34], ["TopMetal1", 2109.08, 161.34], ["TopMetal1", 2109.08, 261.34], ["TopMetal1", 2109.08, 361.34], ["TopMetal1", 2109.08, 461.34], ["TopMetal1", 2109.08, 561.34], ["TopMetal1", 2109.08, 661.34], ["TopMetal1", 2109.08, 761.34], ["TopMetal1", 2109.08, 861.34], ["TopMetal1", 2109.08, 961.34], ["TopMetal1", 2109.08, 1061.34], ["TopMetal1", 2109.08, 1161.34], ["TopMetal1", 2109.08, 1261.34], ["TopMetal1", 2109.08, 1361.34], ["TopMetal1", 2109.08, 1461.34], ["TopMetal1", 2033.48, 61.34], ["TopMetal1", 2033.48, 161.34], ["TopMetal1", 2033.48, 261.34], ["TopMetal1", 2033.48, 361.34], ["TopMetal1", 2033.48, 461.34], ["TopMetal1", 2033.48, 561.34], ["TopMetal1", 2033.48, 661.34], ["TopMetal1", 2033.48, 761.34], ["TopMetal1", 2033.48, 861.34], ["TopMetal1", 2033.48, 961.34], ["TopMetal1", 2033.48, 1061.34], ["TopMetal1", 2033.48, 1161.34], ["TopMetal1", 2033.48, 1261.34], ["TopMetal1", 2033.48, 1361.34], ["TopMetal1", 2033.48, 1461.34], ["TopMetal1", 1957.88, 61.34], ["TopMetal1", 1957.88, 161.34], ["TopMetal1", 1957.88, 261.34], ["TopMetal1", 1957.88, 361.34], ["TopMetal1", 1957.88, 461.34], ["TopMetal1", 1957.88, 561.34], ["TopMetal1", 1957.88, 661.34], ["TopMetal1", 1957.88, 761.34], ["TopMetal1", 1957.88, 861.34], ["TopMetal1", 1957.88, 961.34], ["TopMetal1", 1957.88, 1061.34], ["TopMetal1", 1957.88, 1161.34], ["TopMetal1", 1957.88, 1261.34], ["TopMetal1", 1957.88, 1361.34], ["TopMetal1", 1957.88, 1461.34], ["TopMetal1", 1882.28, 61.34], ["TopMetal1", 1882.28, 161.34], ["TopMetal1", 1882.28, 261.34], ["TopMetal1", 1882.28, 361.34], ["TopMetal1", 1882.28, 461.34], ["TopMetal1", 1882.28, 561.34], ["TopMetal1", 1882.28, 661.34], ["TopMetal1", 1882.28, 761.34], ["TopMetal1", 1882.28, 861.34], ["TopMetal1", 1882.28, 961.34], ["TopMetal1", 1882.28, 1061.34], ["TopMetal1", 1882.28, 1161.34], ["TopMetal1", 1882.28, 1261.34], ["TopMetal1", 1882.28, 1361.34], ["TopMetal1", 1882.28, 1461.34], ["TopMetal1", 1806.68, 61.34], ["TopMetal1", 1806.68, 161.34], ["TopMetal1", 1806.68, 261.34], ["TopMetal1", 1806.68, 361.34], ["TopMetal1", 1806.68, 461.34], ["TopMetal1", 1806.68, 561.34], ["TopMetal1", 1806.68, 661.34], ["TopMetal1", 1806.68, 761.34], ["TopMetal1", 1806.68, 861.34], ["TopMetal1", 1806.68, 961.34], ["TopMetal1", 1806.68, 1061.34], ["TopMetal1", 1806.68, 1161.34], ["TopMetal1", 1806.68, 1261.34], ["TopMetal1", 1806.68, 1361.34], ["TopMetal1", 1806.68, 1461.34], ["TopMetal1", 1731.08, 61.34], ["TopMetal1", 1731.08, 161.34], ["TopMetal1", 1731.08, 261.34], ["TopMetal1", 1731.08, 361.34], ["TopMetal1", 1731.08, 461.34], ["TopMetal1", 1731.08, 561.34], ["TopMetal1", 1731.08, 661.34], ["TopMetal1", 1731.08, 761.34], ["TopMetal1", 1731.08, 861.34], ["TopMetal1", 1731.08, 961.34], ["TopMetal1", 1731.08, 1061.34], ["TopMetal1", 1731.08, 1161.34], ["TopMetal1", 1731.08, 1261.34], ["TopMetal1", 1731.08, 1361.34], ["TopMetal1", 1731.08, 1461.34], ["TopMetal1", 1655.48, 61.34], ["TopMetal1", 1655.48, 161.34], ["TopMetal1", 1655.48, 261.34], ["TopMetal1", 1655.48, 361.34], ["TopMetal1", 1655.48, 461.34], ["TopMetal1", 1655.48, 561.34], ["TopMetal1", 1655.48, 661.34], ["TopMetal1", 1655.48, 761.34], ["TopMetal1", 1655.48, 861.34], ["TopMetal1", 1655.48, 961.34], ["TopMetal1", 1655.48, 1061.34], ["TopMetal1", 1655.48, 1161.34], ["TopMetal1", 1655.48, 1261.34], ["TopMetal1", 1655.48, 1361.34], ["TopMetal1", 1655.48, 1461.34], ["TopMetal1", 1579.88, 61.34], ["TopMetal1", 1579.88, 161.34], ["TopMetal1", 1579.88, 261.34], ["TopMetal1", 1579.88, 361.34], ["TopMetal1", 1579.88, 461.34], ["TopMetal1", 1579.88, 561.34], ["TopMetal1", 1579.88, 661.34], ["TopMetal1", 1579.88, 761.34], ["TopMetal1", 1579.88, 861.34], ["TopMetal1", 1579.88, 961.34], ["TopMetal1", 1579.88, 1061.34], ["TopMetal1", 1579.88, 1161.34], ["TopMetal1", 1579.88, 1261.34], ["TopMetal1", 1579.88, 1361.34], ["TopMetal1", 1579.88, 1461.34], ["TopMetal1", 1504.28, 61.34], ["TopMetal1", 1504.28, 161.34], ["TopMetal1", 1504.28, 261.34], ["TopMetal1", 1504.28, 361.34], ["TopMetal1", 1504.28, 461.34], ["TopMetal1", 1504.28, 561.34], ["TopMetal1", 1504.28, 661.34], ["TopMetal1", 1504.28, 761.34], ["TopMetal1", 1504.28, 861.34], ["TopMetal1", 1504.28, 961.34], ["TopMetal1", 1504.28, 1061.34], ["TopMetal1", 1504.28, 1161.34], ["TopMetal1", 1504.28, 1261.34], ["TopMetal1", 1504.28, 1361.34], ["TopMetal1", 1504.28, 1461.34], ["TopMetal1", 1428.68, 61.34], ["TopMetal1", 1428.68, 161.34], ["TopMetal1", 1428.68, 261.34], ["TopMetal1", 1428.68, 361.34], ["TopMetal1", 1428.68, 461.34], ["TopMetal1", 1428.68, 561.34], ["TopMetal1", 1428.68, 661.34], ["TopMetal1", 1428.68, 761.34], ["TopMetal1", 1428.68, 861.34], ["TopMetal1", 1428.68, 961.34], ["TopMetal1", 1428.68, 1061.34], ["TopMetal1", 1428.68, 1161.34], ["TopMetal1", 1428.68, 1261.34], ["TopMetal1", 1428.68, 1361.34], ["TopMetal1", 1428.68, 1461.34], ["TopMetal1", 1353.08, 61.34], ["TopMetal1", 1353.08, 161.34], ["TopMetal1", 1353.08, 261.34], ["TopMetal1", 1353.08, 361.34], ["TopMetal1", 1353.08, 461.34], ["TopMetal1", 1353.08, 561.34], ["TopMetal1", 1353.08, 661.34], ["TopMetal1", 1353.08, 761.34], ["TopMetal1", 1353.08, 861.34], ["TopMetal1", 1353.08, 961.34], ["TopMetal1", 1353.08, 1061.34], ["TopMetal1", 1353.08, 1161.34], ["TopMetal1", 1353.08, 1261.34], ["TopMetal1", 1353.08, 1361.34], ["TopMetal1", 1353.08, 1461.34], ["TopMetal1", 1277.48, 61.34], ["TopMetal1", 1277.48, 161.34], ["TopMetal1", 1277.48, 261.34], ["TopMetal1", 1277.48, 361.34], ["TopMetal1", 1277.48, 461.34], ["TopMetal1", 1277.48, 561.34], ["TopMetal1", 1277.48, 661.34], ["TopMetal1", 1277.48, 761.34], ["TopMetal1", 1277.48, 861.34], ["TopMetal1", 1277.48, 961.34], ["TopMetal1", 1277.48, 1061.34], ["TopMetal1", 1277.48, 1161.34], ["TopMetal1", 1277.48, 1261.34], ["TopMetal1", 1277.48, 1361.34], ["TopMetal1", 1277.48, 1461.34], ["TopMetal1", 1201.88, 61.34], ["TopMetal1", 1201.88, 161.34], ["TopMetal1", 1201.88, 261.34], ["TopMetal1", 1201.88, 361.34], ["TopMetal1", 1201.88, 461.34], ["TopMetal1", 1201.88, 561.34], ["TopMetal1", 1201.88, 661.34], ["TopMetal1", 1201.88, 761.34], ["TopMetal1", 1201.88, 861.34], ["TopMetal1", 1201.88, 961.34], ["TopMetal1", 1201.88, 1061.34], ["TopMetal1", 1201.88, 1161.34], ["TopMetal1", 1201.88, 1261.34], ["TopMetal1", 1201.88, 1361.34], ["TopMetal1", 1201.88, 1461.34], ["TopMetal1", 1126.28, 61.34], ["TopMetal1", 1126.28, 161.34], ["TopMetal1", 1126.28, 261.34], ["TopMetal1", 1126.28, 361.34], ["TopMetal1", 1126.28, 461.34], ["TopMetal1", 1126.28, 561.34], ["TopMetal1", 1126.28, 661.34], ["TopMetal1", 1126.28, 761.34], ["TopMetal1", 1126.28, 861.34], ["TopMetal1", 1126.28, 961.34], ["TopMetal1", 1126.28, 1061.34], ["TopMetal1", 1126.28, 1161.34], ["TopMetal1", 1126.28, 1261.34], ["TopMetal1", 1126.28, 1361.34], ["TopMetal1", 1126.28, 1461.34], ["TopMetal1", 1050.68, 61.34], ["TopMetal1", 1050.68, 161.34], ["TopMetal1", 1050.68, 261.34], ["TopMetal1", 1050.68, 361.34], ["TopMetal1", 1050.68, 461.34], ["TopMetal1", 1050.68, 561.34], ["TopMetal1", 1050.68, 661.34], ["TopMetal1", 1050.68, 761.34], ["TopMetal1", 1050.68, 861.34], ["TopMetal1", 1050.68, 961.34], ["TopMetal1", 1050.68, 1061.34], ["TopMetal1", 1050.68, 1161.34], ["TopMetal1", 1050.68, 1261.34], ["TopMetal1", 1050.68, 1361.34], ["TopMetal1", 1050.68, 1461.34], ["TopMetal1", 975.08, 61.34], ["TopMetal1", 975.08, 161.34], ["TopMetal1", 975.08, 261.34], ["TopMetal1", 975.08, 361.34], ["TopMetal1", 975.08, 461.34], ["TopMetal1", 975.08, 561.34], ["TopMetal1", 975.08, 661.34], ["TopMetal1", 975.08, 761.34], ["TopMetal1", 975.08, 861.34], ["TopMetal1", 975.08, 961.34], ["TopMetal1", 975.08, 1061.34], ["TopMetal1", 975.08, 1161.34], ["TopMetal1", 975.08, 1261.34], ["TopMetal1", 975.08, 1361.34], ["TopMetal1", 975.08, 1461.34], ["TopMetal1", 899.48, 61.34], ["TopMetal1", 899.48, 161.34], ["TopMetal1", 899.48, 261.34], ["TopMetal1", 899.48, 361.34], ["TopMetal1", 899.48, 461.34], ["TopMetal1", 899.48, 561.34], ["TopMetal1", 899.48, 661.34], ["TopMetal1", 899.48, 761.34], ["TopMetal1", 899.48, 861.34], ["TopMetal1", 899.48, 961.34], ["TopMetal1", 899.48, 1061.34], ["TopMetal1", 899.48, 1161.34], ["TopMetal1", 899.48, 1261.34], ["TopMetal1", 899.48, 1361.34], ["TopMetal1", 899.48, 1461.34], ["TopMetal1", 823.88, 61.34], ["TopMetal1", 823.88, 161.34], ["TopMetal1", 823.88, 261.34], ["TopMetal1", 823.88, 361.34], ["TopMetal1", 823.88, 461.34], ["TopMetal1", 823.88, 561.34], ["TopMetal1", 823.88, 661.34], ["TopMetal1", 823.88, 761.34], ["TopMetal1", 823.88, 861.34], ["TopMetal1", 823.88, 961.34], ["TopMetal1", 823.88, 1061.34], ["TopMetal1", 823.88, 1161.34], ["TopMetal1", 823.88, 1261.34], ["TopMetal1", 823.88, 1361.34], ["TopMetal1", 823.88, 1461.34], ["TopMetal1", 748.28, 61.34], ["TopMetal1", 748.28, 161.34], ["TopMetal1", 748.28, 261.34], ["TopMetal1", 748.28, 361.34], ["TopMetal1", 748.28, 461.34], ["TopMetal1", 748.28, 561.34], ["TopMetal1", 748.28, 661.34], ["TopMetal1", 748.28, 761.34], ["TopMetal1", 748.28, 861.34], ["TopMetal1", 748.28, 961.34], ["TopMetal1", 748.28, 1061.34], ["TopMetal1", 748.28, 1161.34], ["TopMetal1", 748.28, 1261.34], ["TopMetal1", 748.28, 1361.34], ["TopMetal1", 748.28, 1461.34], ["TopMetal1", 672.68, 61.34], ["TopMetal1", 672.68, 161.34], ["TopMetal1", 672.68, 261.34], ["TopMetal1", 672.68, 361.34], ["TopMetal1", 672.68, 461.34], ["TopMetal1", 672.68, 561.34], ["TopMetal1", 672.68, 661.34], ["TopMetal1", 672.68, 761.34], ["TopMetal1", 672.68, 861.34], ["TopMetal1", 672.68, 961.34], ["TopMetal1", 672.68, 1061.34], ["TopMetal1", 672.68, 1161.34], ["TopMetal1", 672.68, 1261.34], ["TopMetal1", 672.68, 1361.34], ["TopMetal1", 672.68, 1461.34], ["TopMetal1", 597.08, 61.34], ["TopMetal1", 597.08, 161.34], ["TopMetal1", 597.08, 261.34], ["TopMetal1", 597.08, 361.34], ["TopMetal1", 597.08, 461.34], ["TopMetal1", 597.08, 561.34], ["TopMetal1", 597.08, 661.34], ["TopMetal1", 597.08, 761.34], ["TopMetal1", 597.08, 861.34], ["TopMetal1", 597.08, 961.34], ["TopMetal1", 597.08, 1061.34], ["TopMetal1", 597.08, 1161.34], ["TopMetal1", 597.08, 1261.34], ["TopMetal1", 597.08, 1361.34], ["TopMetal1", 597.08, 1461.34], ["TopMetal1", 521.48, 61.34], ["TopMetal1", 521.48, 161.34], ["TopMetal1", 521.48, 261.34], ["TopMetal1", 521.48, 361.34], ["TopMetal1", 521.48, 461.34], ["TopMetal1", 521.48, 561.34], ["TopMetal1", 521.48, 661.34], ["TopMetal1", 521.48, 761.34], ["TopMetal1", 521.48, 861.34], ["TopMetal1", 521.48, 961.34], ["TopMetal1", 521.48, 1061.34], ["TopMetal1", 521.48, 1161.34], ["TopMetal1", 521.48, 1261.34], ["TopMetal1", 521.48, 1361.34], ["TopMetal1", 521.48, 1461.34], ["TopMetal1", 445.88, 61.34], ["TopMetal1", 445.88, 161.34], ["TopMetal1", 445.88, 261.34], ["TopMetal1", 445.88, 361.34], ["TopMetal1", 445.88, 461.34], ["TopMetal1", 445.88, 561.34], ["TopMetal1", 445.88, 661.34], ["TopMetal1", 445.88, 761.34], ["TopMetal1", 445.88, 861.34], ["TopMetal1", 445.88, 961.34], ["TopMetal1", 445.88, 1061.34], ["TopMetal1", 445.88, 1161.34], ["TopMetal1", 445.88, 1261.34], ["TopMetal1", 445.88, 1361.34], ["TopMetal1", 445.88, 1461.34], ["TopMetal1", 370.28, 61.34], ["TopMetal1", 370.28, 161.34], ["TopMetal1", 370.28, 261.34], ["TopMetal1", 370.28, 361.34], ["TopMetal1", 370.28, 461.34], ["TopMetal1", 370.28, 561.34], ["TopMetal1", 370.28, 661.34], ["TopMetal1", 370.28, 761.34], ["TopMetal1", 370.28, 861.34], ["TopMetal1", 370.28, 961.34], ["TopMetal1", 370.28, 1061.34], ["TopMetal1", 370.28, 1161.34], ["TopMetal1", 370.28, 1261.34], ["TopMetal1", 370.28, 1361.34], ["TopMetal1", 370.28, 1461.34], ["TopMetal1", 294.68, 61.34], ["TopMetal1", 294.68, 161.34], ["TopMetal1", 294.68, 261.34], ["TopMetal1", 294.68, 361.34], ["TopMetal1", 294.68, 461.34], ["TopMetal1", 294.68, 561.34], ["TopMetal1", 294.68, 661.34], ["TopMetal1", 294.68, 761.34], ["TopMetal1", 294.68, 861.34], ["TopMetal1", 294.68, 961.34], ["TopMetal1", 294.68, 1061.34], ["TopMetal1", 294.68, 1161.34], ["TopMetal1", 294.68, 1261.34], ["TopMetal1", 294.68, 1361.34], ["TopMetal1", 294.68, 1461.34], ["TopMetal1", 219.08, 61.34], ["TopMetal1", 219.08, 161.34], ["TopMetal1", 219.08, 261.34], ["TopMetal1", 219.08, 361.34], ["TopMetal1", 219.08, 461.34], ["TopMetal1", 219.08, 561.34], ["TopMetal1", 219.08, 661.34], ["TopMetal1", 219.08, 761.34], ["TopMetal1", 219.08, 861.34], ["TopMetal1", 219.08, 961.34], ["TopMetal1", 219.08, 1061.34], ["TopMetal1", 219.08, 1161.34], ["TopMetal1", 219.08, 1261.34], ["TopMetal1", 219.08, 1361.34], ["TopMetal1", 219.08, 1461.34], ["TopMetal1", 143.48, 61.34], ["TopMetal1", 143.48, 161.34], ["TopMetal1", 143.48, 261.34], ["TopMetal1", 143.48, 361.34], ["TopMetal1", 143.48, 461.34], ["TopMetal1", 143.48, 561.34], ["TopMetal1", 143.48, 661.34], ["TopMetal1", 143.48, 761.34], ["TopMetal1", 143.48, 861.34], ["TopMetal1", 143.48, 961.34], ["TopMetal1", 143.48, 1061.34], ["TopMetal1", 143.48, 1161.34], ["TopMetal1", 143.48, 1261.34], ["TopMetal1", 143.48, 1361.34], ["TopMetal1", 143.48, 1461.34], ["TopMetal1", 67.88, 61.34], ["TopMetal1", 67.88, 161.34], ["TopMetal1", 67.88, 261.34], ["TopMetal1", 67.88, 361.34], ["TopMetal1", 67.88, 461.34], ["TopMetal1", 67.88, 561.34], ["TopMetal1", 67.88, 661.34], ["TopMetal1", 67.88, 761.34], ["TopMetal1", 67.88, 861.34], ["TopMetal1", 67.88, 961.34], ["TopMetal1", 67.88, 1061.34], ["TopMetal1", 67.88, 1161.34], ["TopMetal1", 67.88, 1261.34], ["TopMetal1", 67.88, 1361.34], ["TopMetal1", 67.88, 1461.34]]
sources.VSS = [["TopMetal1", 2978.48, 61.34], ["TopMetal1", 2978.48, 161.34], ["TopMetal1", 2978.48, 261.34], ["TopMetal1", 2978.48, 361.34], ["TopMetal1", 2978.48, 461.34], ["TopMetal1", 2978.48, 561.34], ["TopMetal1", 2978.48, 661.34], ["TopMetal1", 2978.48, 761.34], ["TopMetal1", 2978.48, 861.34], ["TopMetal1", 2978.48, 961.34], ["TopMetal1", 2978.48, 1061.34], ["TopMetal1", 2978.48, 1161.34], ["TopMetal1", 2978.48, 1261.34], ["TopMetal1", 2978.48, 1361.34], ["TopMetal1", 2978.48, 1461.34], ["TopMetal1", 2902.88, 61.34], ["TopMetal1", 2902.88, 161.34], ["TopMetal1", 2902.88, 261.34], ["TopMetal1", 2902.88, 361.34], ["TopMetal1", 2902.88, 461.34], ["TopMetal1", 2902.88, 561.34], ["TopMetal1", 2902.88, 661.34], ["TopMetal1", 2902.88, 761.34], ["TopMetal1", 2902.88, 861.34], ["TopMetal1", 2902.88, 961.34], ["TopMetal1", 2902.88, 1061.34], ["TopMetal1", 2902.88, 1161.34], ["TopMetal1", 2902.88, 1261.34], ["TopMetal1", 2902.88, 1361.34], ["TopMetal1", 2902.88, 1461.34], ["TopMetal1", 2827.28, 61.34], ["TopMetal1", 2827.28, 161.34], ["TopMetal1", 2827.28, 261.34], ["TopMetal1", 2827.28, 361.34], ["TopMetal1", 2827.28, 461.34], ["TopMetal1", 2827.28, 561.34], ["TopMetal1", 2827.28, 661.34], ["TopMetal1", 2827.28, 761.34], ["TopMetal1", 2827.28, 861.34], ["TopMetal1", 2827.28, 961.34], ["TopMetal1", 2827.28, 1061.34], ["TopMetal1", 2827.28, 1161.34], ["TopMetal1", 2827.28, 1261.34], ["TopMetal1", 2827.28, 1361.34], ["TopMetal1", 2827.28, 1461.34], ["TopMetal1", 2751.68, 61.34], ["TopMetal1", 2751.68, 161.34], ["TopMetal1", 2751.68, 261.34], ["TopMetal1", 2751.68, 361.34], ["TopMetal1", 2751.68, 461.34], ["TopMetal1", 2751.68, 561.34], ["TopMetal1", 2751.68, 661.34], ["TopMetal1", 2751.68, 761.34], ["TopMetal1", 2751.68, 861.34], ["TopMetal1", 2751.68, 961.34], ["TopMetal1", 2751.68, 1061.34], ["TopMetal1", 2751.68, 1161.34], ["TopMetal1", 2751.68, 1261.34], ["TopMetal1", 2751.68, 1361.34], ["TopMetal1", 2751.68, 1461.34], ["TopMetal1", 2676.08, 61.34], ["TopMetal1", 2676.08, 161.34], ["TopMetal1", 2676.08, 261.34], ["TopMetal1", 2676.08, 361.34], ["TopMetal1", 2676.08, 461.34], ["TopMetal1", 2676.08, 561.34], ["TopMetal1", 2676.08, 661.34], ["TopMetal1", 2676.08, 761.34], ["TopMetal1", 2676.08, 861.34], ["TopMetal1", 2676.08, 961.34], ["TopMetal1", 2676.08, 1061.34], ["TopMetal1", 2676.08, 1161.34], ["TopMetal1", 2676.08, 1261.34], ["TopMetal1", 2676.08, 1361.34], ["TopMetal1", 2676.08, 1461.34], ["TopMetal1", 2600.48, 61.34], ["TopMetal1", 2600.48, 161.34], ["TopMetal1", 2600.48, 261.34], ["TopMetal1", 2600.48, 361.34], ["TopMetal1", 2600.48, 461.34], ["TopMetal1", 2600.48, 561.34], ["TopMetal1", 2600.48, 661.34], ["TopMetal1", 2600.48, 761.34], ["TopMetal1", 2600.48, 861.34], ["TopMetal1", 2600.48, 961.34], ["TopMetal1", 2600.48, 1061.34], ["TopMetal1", 2600.48, 1161.34], ["TopMetal1", 2600.48, 1261.34], ["TopMetal1", 2600.48, 1361.34], ["TopMetal1", 2600.48, 1461.34], ["TopMetal1", 2524.88, 61.34], ["TopMetal1", 2524.88, 161.34], ["TopMetal1", 2524.88, 261.34], ["TopMetal1", 2524.88, 361.34], ["TopMetal1", 2524.88, 461.34], ["TopMetal1", 2524.88, 561.34], ["TopMetal1", 2524.88, 661.34], ["TopMetal1", 2524.88, 761.34], ["TopMetal1", 2524.88, 861.34], ["TopMetal1", 2524.88, 961.34], ["TopMetal1", 2524.88, 1061.34], ["TopMetal1", 2524.88, 1161.34], ["TopMetal1", 2524.88, 1261.34], ["TopMetal1", 2524.88, 1361.34], ["TopMetal1", 2524.88, 1461.34], ["TopMetal1", 2449.28, 61.34], ["TopMetal1", 2449.28, 161.34], ["TopMetal1", 2449.28, 261.34], ["TopMetal1", 2449.28, 361.34], ["TopMetal1", 2449.28, 461.34], ["TopMetal1", 2449.28, 561.34], ["TopMetal1", 2449.28, 661.34], ["TopMetal1", 2449.28, 761.34], ["TopMetal1", 2449.28, 861.34], ["TopMetal1", 2449.28, 961.34], ["TopMetal1", 2449.28, 1061.34], ["TopMetal1", 2449.28, 1161.34], ["TopMetal1", 2449.28, 1261.34], ["TopMetal1", 2449.28, 1361.34], ["TopMetal1", 2449.28, 1461.34], ["TopMetal1", 2373.68, 61.34], ["TopMetal1", 2373.68, 161.34], ["TopMetal1", 2373.68, 261.34], ["TopMetal1", 2373.68, 361.34], ["TopMetal1", 2373.68, 461.34], ["TopMetal1", 2373.68, 561.34], ["TopMetal1", 2373.68, 661.34], ["TopMetal1", 2373.68, 761.34], ["TopMetal1", 2373.68, 861.34], ["TopMetal1", 2373.68, 961.34], ["TopMetal1", 2373.68, 1061.34], ["TopMetal1", 2373.68, 1161.34], ["TopMetal1", 2373.68, 1261.34], ["TopMetal1", 2373.68, 1361.34], ["TopMetal1", 2373.68, 1461.34], ["TopMetal1", 2298.08, 61.34], ["TopMetal1", 2298.08, 161.34], ["TopMetal1", 2298.08, 261.34], ["TopMetal1", 2298.08, 361.34], ["TopMetal1", 2298.08, 461.34], ["TopMetal1", 2298.08, 561.34], ["TopMetal1", 2298.08, 661.34], ["TopMetal1", 2298.08, 761.34], ["TopMetal1", 2298.08, 861.34], ["TopMetal1", 2298.08, 961.34], ["TopMetal1", 2298.08, 1061.34], ["TopMetal1", 2298.08, 1161.34], ["TopMetal1", 2298.08, 1261.34], ["TopMetal1", 2298.08, 1361.34], ["TopMetal1", 2298.08, 1461.34], ["TopMetal1", 2222.48, 61.34], ["TopMetal1", 2222.48, 161.34], ["TopMetal1", 2222.48, 261.34], ["TopMetal1", 2222.48, 361.34], ["TopMetal1", 2222.48, 461.34], ["TopMetal1", 2222.48, 561.34], ["TopMetal1", 2222.48, 661.34], ["TopMetal1", 2222.48, 761.34], ["TopMetal1", 2222.48, 861.34], ["TopMetal1", 2222.48, 961.34], ["TopMetal1", 2222.48, 1061.34], ["TopMetal1", 2222.48, 1161.34], ["TopMetal1", 2222.48, 1261.34], ["TopMetal1", 2222.48, 1361.34], ["TopMetal1", 2222.48, 1461.34], ["TopMetal1", 2146.88, 61.34], ["TopMetal1", 2146.88, 161.34], ["TopMetal1", 2146.88, 261.34], ["TopMetal1", 2146.88, 361.34], ["TopMetal1", 2146.88, 461.34], ["TopMetal1", 2146.88, 561.34], ["TopMetal1", 2146.88, 661.34], ["TopMetal1", 2146.88, 761.34], ["TopMetal1", 2146.88, 861.34], ["TopMetal1", 2146.88, 961.34], ["TopMetal1", 2146.88, 1061.34], ["TopMetal1", 2146.88, 1161.34], ["TopMetal1", 2146.88, 1261.34], ["TopMetal1", 2146.88, 1361.34], ["TopMetal1", 2146.88, 1461.34], ["TopMetal1", 2071.28, 61.34], ["TopMetal1", 2071.28, 161.34], ["TopMetal1", 2071.28, 261.34], ["TopMetal1", 2071.28, 361.34], ["TopMetal1", 2071.28, 461.34], ["TopMetal1", 2071.28, 561.34], ["TopMetal1", 2071.28, 661.34], ["TopMetal1", 2071.28, 761.34], ["TopMetal1", 2071.28, 861.34], ["TopMetal1", 2071.28, 961.34], ["TopMetal1", 2071.28, 1061.34], ["TopMetal1", 2071.28, 1161.34], ["TopMetal1", 2071.28, 1261.34], ["TopMetal1", 2071.28, 1361.34], ["TopMetal1", 2071.28, 1461.34], ["TopMetal1", 1995.68, 61.34], ["TopMetal1", 1995.68, 161.34], ["TopMetal1", 1995.68, 261.34], ["TopMetal1", 1995.68, 361.34], ["TopMetal1", 1995.68, 461.34], ["TopMetal1", 1995.68, 561.34], ["TopMetal1", 1995.68, 661.34], ["TopMetal1", 1995.68, 761.34], ["TopMetal1", 1995.68, 861.34], ["TopMetal1", 1995.68, 961.34], ["TopMetal1", 1995.68, 1061.34], ["TopMetal1", 1995.68, 1161.34], ["TopMetal1", 1995.68, 1261.34], ["TopMetal1", 1995.68, 1361.34], ["TopMetal1", 1995.68, 1461.34], ["TopMetal1", 1920.08, 61.34], ["TopMetal1", 1920.08, 161.34], ["TopMetal1", 1920.08, 261.34], ["TopMetal1", 1920.08, 361.34], ["TopMetal1", 1920.08, 461.34], ["TopMetal1", 1920.08, 561.34], ["TopMetal1", 1920.08, 661.34], ["TopMetal1", 1920.08, 761.34], ["TopMetal1", 1920.08, 861.34], ["TopMetal1", 1920.08, 961.34], ["TopMetal1", 1920.08, 1061.34], ["TopMetal1", 1920.08, 1161.34], ["TopMetal1", 1920.08, 1261.34], ["TopMetal1", 1920.08, 1361.34], ["TopMetal1", 1920.08, 1461.34], ["TopMetal1", 1844.48, 61.34], ["TopMetal1", 1844.48, 161.34], ["TopMetal1", 1844.48, 261.34], ["TopMetal1", 1844.48, 361.34], ["TopMetal1", 1844.48, 461.34], ["TopMetal1", 1844.48, 561.34], ["TopMetal1", 1844.48, 661.34], ["TopMetal1", 1844.48, 761.34], ["TopMetal1", 1844.48, 861.34], ["TopMetal1", 1844.48, 961.34], ["TopMetal1", 1844.48, 1061.34], ["TopMetal1", 1844.48, 1161.34], ["TopMetal1", 1844.48, 1261.34], ["TopMetal1", 1844.48, 1361.34], ["TopMetal1", 1844.48, 1461.34], ["TopMetal1", 1768.88, 61.34], ["TopMetal1", 1768.88, 161.34], ["TopMetal1", 1768.88, 261.34], ["TopMetal1", 1768.88, 361.34], ["TopMetal1", 1768.88, 461.34], ["TopMetal1", 1768.88, 561.34], ["TopMetal1", 1768.88, 661.34], ["TopMetal1", 1768.88, 761.34], ["TopMetal1", 1768.88, 861.34], ["TopMetal1", 1768.88, 961.34], ["TopMetal1", 1768.88, 1061.34], ["TopMetal1", 1768.88, 1161.34], ["TopMetal1", 1768.88, 1261.34], ["TopMetal1", 1768.88, 1361.34], ["TopMetal1", 1768.88, 1461.34], ["TopMetal1", 1693.28, 61.34], ["TopMetal1", 1693.28, 161.34], ["TopMetal1", 1693.28, 261.34], ["TopMetal1", 1693.28, 361.34], ["TopMetal1", 1693.28, 461.34], ["TopMetal1", 1693.28, 561.34], ["TopMetal1", 1693.28, 661.34], ["TopMetal1", 1693.28, 761.34], ["TopMetal1", 1693.28, 861.34], ["TopMetal1", 1693.28, 961.34], ["TopMetal1", 1693.28, 1061.34], ["TopMetal1", 1693.28, 1161.34], ["TopMetal1", 1693.28, 1261.34], ["TopMetal1", 1693.28, 1361.34], ["TopMetal1", 1693.28, 1461.34], ["TopMetal1", 1617.68, 61.34], ["TopMetal1", 1617.68, 161.34], ["TopMetal1", 1617.68, 261.34], ["TopMetal1", 1617.68, 361.34], ["TopMetal1", 1617.68, 461.34], ["TopMetal1", 1617.68, 561.34], ["TopMetal1", 1617.68, 661.34], ["TopMetal1", 1617.68, 761.34], ["TopMetal1", 1617.68, 861.34], ["TopMetal1", 1617.68, 961.34], ["TopMetal1", 1617.68, 1061.34], ["TopMetal1", 1617.68, 1161.34], ["TopMetal1", 1617.68, 1261.34], ["TopMetal1", 1617.68, 1361.34], ["TopMetal1", 1617.68, 1461.34], ["TopMetal1", 1542.08, 61.34], ["TopMetal1", 1542.08, 161.34], ["TopMetal1", 1542.08, 261.34], ["TopMetal1", 1542.08, 361.34], ["TopMetal1", 1542.08, 461.34], ["TopMetal1", 1542.08, 561.34], ["TopMetal1", 1542.08, 661.34], ["TopMetal1", 1542.08, 761.34], ["TopMetal1", 1542.08, 861.34], ["TopMetal1", 1542.08, 961.34], ["TopMetal1", 1542.08, 1061.34], ["TopMetal1", 1542.08, 1161.34], ["TopMetal1", 1542.08, 1261.34], ["TopMetal1", 1542.08, 1361.34], ["TopMetal1", 1542.08, 1461.34], ["TopMetal1", 1466.48, 61.34], ["TopMetal1", 1466.48, 161.34], ["TopMetal1", 1466.48, 261.34], ["TopMetal1", 1466.48, 361.34], ["TopMetal1", 1466.48, 461.34], ["TopMetal1", 1466.48, 561.34], ["TopMetal1", 1466.48, 661.34], ["TopMetal1", 1466.48, 761.34], ["TopMetal1", 1466.48, 861.34], ["TopMetal1", 1466.48, 961.34], ["TopMetal1", 1466.48, 1061.34], ["TopMetal1", 1466.48, 1161.34], ["TopMetal1", 1466.48, 1261.34], ["TopMetal1", 1466.48, 1361.34], ["TopMetal1", 1466.48, 1461.34], ["TopMetal1", 1390.88, 61.34], ["TopMetal1", 1390.88, 161.34], ["TopMetal1", 1390.88, 261.34], ["TopMetal1", 1390.88, 361.34], ["TopMetal1", 1390.88, 461.34], ["TopMetal1", 1390.88, 561.34], ["TopMetal1", 1390.88, 661.34], ["TopMetal1", 1390.88, 761.34], ["TopMetal1", 1390.88, 861.34], ["TopMetal1", 1390.88, 961.34], ["TopMetal1", 1390.88, 1061.34], ["TopMetal1", 1390.88, 1161.34], ["TopMetal1", 1390.88, 1261.34], ["TopMetal1", 1390.88, 1361.34], ["TopMetal1", 1390.88, 1461.34], ["TopMetal1", 1315.28, 61.34], ["TopMetal1", 1315.28, 161.34], ["TopMetal1", 1315.28, 261.34], ["TopMetal1", 1315.28, 361.34], ["TopMetal1", 1315.28, 461.34], ["TopMetal1", 1315.28, 561.34], ["TopMetal1", 1315.28, 661.34], ["TopMetal1", 1315.28, 761.34], ["TopMetal1", 1315.28, 861.34], ["TopMetal1", 1315.28, 961.34], ["TopMetal1", 1315.28, 1061.34], ["TopMetal1", 1315.28, 1161.34], ["TopMetal1", 1315.28, 1261.34], ["TopMetal1", 1315.28, 1361.34], ["TopMetal1", 1315.28, 1461.34], ["TopMetal1", 1239.68, 61.34], ["TopMetal1", 1239.68, 161.34], ["TopMetal1", 1239.68, 261.34], ["TopMetal1", 1239.68, 361.34], ["TopMetal1", 1239.68, 461.34], ["TopMetal1", 1239.68, 561.34], ["TopMetal1", 1239.68, 661.34], ["TopMetal1", 1239.68, 761.34], ["TopMetal1", 1239.68, 861.34], ["TopMetal1", 1239.68, 961.34], ["TopMetal1", 1239.68, 1061.34], ["TopMetal1", 1239.68, 1161.34], ["TopMetal1", 1239.68, 1261.34], ["TopMetal1", 1239.68, 1361.34], ["TopMetal1", 1239.68, 1461.34], ["TopMetal1", 1164.08, 61.34], ["TopMetal1", 1164.08, 161.34], ["TopMetal1", 1164.08, 261.34], ["TopMetal1", 1164.08, 361.34], ["TopMetal1", 1164.08, 461.34], ["TopMetal1", 1164.08, 561.34], ["TopMetal1", 1164.08, 661.34], ["TopMetal1", 1164.08, 761.34], ["TopMetal1", 1164.08, 861.34], ["TopMetal1", 1164.08, 961.34], ["TopMetal1", 1164.08, 1061.34], ["TopMetal1", 1164.08, 1161.34], ["TopMetal1", 1164.08, 1261.34], ["TopMetal1", 1164.08, 1361.34], ["TopMetal1", 1164.08, 1461.34], ["TopMetal1", 1088.48, 61.34], ["TopMetal1", 1088.48, 161.34], ["TopMetal1", 1088.48, 261.34], ["TopMetal1", 1088.48, 361.34], ["TopMetal1", 1088.48, 461.34], ["TopMetal1", 1088.48, 561.34], ["TopMetal1", 1088.48, 661.34], ["TopMetal1", 1088.48, 761.34], ["TopMetal1", 1088.48, 861.34], ["TopMetal1", 1088.48, 961.34], ["TopMetal1", 1088.48, 1061.34], ["TopMetal1", 1088.48, 1161.34], ["TopMetal1", 1088.48, 1261.34], ["TopMetal1", 1088.48, 1361.34], ["TopMetal1", 1088.48, 1461.34], ["TopMetal1", 1012.88, 61.34], ["TopMetal1", 1012.88, 161.34], ["TopMetal1", 1012.88, 261.34], ["TopMetal1", 1012.88, 361.34], ["TopMetal1", 1012.88, 461.34], ["TopMetal1", 1012.88, 561.34], ["TopMetal1", 1012.88, 661.34], ["TopMetal1", 1012.88, 761.34], ["TopMetal1", 1012.88, 861.34], ["TopMetal1", 1012.88, 961.34], ["TopMetal1", 1012.88, 1061.34], ["TopMetal1", 1012.88, 1161.34], ["TopMetal1", 1012.88, 1261.34], ["TopMetal1", 1012.88, 1361.34], ["TopMetal1", 1012.88, 1461.34], ["TopMetal1", 937.28, 61.34], ["TopMetal1", 937.28, 161.34], ["TopMetal1", 937.28, 261.34], ["TopMetal1", 937.28, 361.34], ["TopMetal1", 937.28, 461.34], ["TopMetal1", 937.28, 561.34], ["TopMetal1", 937.28, 661.34], ["TopMetal1", 937.28, 761.34], ["TopMetal1", 937.28, 861.34], ["TopMetal1", 937.28, 961.34], ["TopMetal1", 937.28, 1061.34], ["TopMetal1", 937.28, 1161.34], ["TopMetal1", 937.28, 1261.34], ["TopMetal1", 937.28, 1361.34], ["TopMetal1", 937.28, 1461.34], ["TopMetal1", 861.68, 61.34], ["TopMetal1", 861.68, 161.34], ["TopMetal1", 861.68, 261.34], ["TopMetal1", 861.68, 361.34], ["TopMetal1", 861.68, 461.34], ["TopMetal1", 861.68, 561.34], ["TopMetal1", 861.68, 661.34], ["TopMetal1", 861.68, 761.34], ["TopMetal1", 861.68, 861.34], ["TopMetal1", 861.68, 961.34], ["TopMetal1", 861.68, 1061.34], ["TopMetal1", 861.68, 1161.34], ["TopMetal1", 861.68, 1261.34], ["TopMetal1", 861.68, 1361.34], ["TopMetal1", 861.68, 1461.34], ["TopMetal1", 786.08, 61.34], ["TopMetal1", 786.08, 161.34], ["TopMetal1", 786.08, 261.34], ["TopMetal1", 786.08, 361.34], ["TopMetal1", 786.08, 461.34], ["TopMetal1", 786.08, 561.34], ["TopMetal1", 786.08, 661.34], ["TopMetal1", 786.08, 761.34], ["TopMetal1", 786.08, 861.34], ["TopMetal1", 786.08, 961.34], ["TopMetal1", 786.08, 1061.34], ["TopMetal1", 786.08, 1161.34], ["TopMetal1", 786.08, 1261.34], ["TopMetal1", 786.08, 1361.34], ["TopMetal1", 786.08, 1461.34], ["TopMetal1", 710.48, 61.34], ["TopMetal1", 710.48, 161.34], ["TopMetal1", 710.48, 261.34], ["TopMetal1", 710.48, 361.34], ["TopMetal1", 710.48, 461.34], ["TopMetal1", 710.48, 561.34], ["TopMetal1", 710.48, 661.34], ["TopMetal1", 710.48, 761.34], ["TopMetal1", 710.48, 861.34], ["TopMetal1", 710.48, 961.34], ["TopMetal1", 710.48, 1061.34], ["TopMetal1", 710.48, 1161.34], ["TopMetal1", 710.48, 1261.34], ["TopMetal1", 710.48, 1361.34], ["TopMetal1", 710.48, 1461.34], ["TopMetal1", 634.88, 61.34], ["TopMetal1", 634.88, 161.34], ["TopMetal1", 634.88, 261.34], ["TopMetal1", 634.88, 361.34], ["TopMetal1", 634.88, 461.34], ["TopMetal1", 634.88, 561.34], ["TopMetal1", 634.88, 661.34], ["TopMetal1", 634.88, 761.34], ["TopMetal1", 634.88, 861.34], ["TopMetal1", 634.88, 961.34], ["TopMetal1", 634.88, 1061.34], ["TopMetal1", 634.88, 1161.34], ["TopMetal1", 634.88, 1261.34], ["TopMetal1", 634.88, 1361.34], ["TopMetal1", 634.88, 1461.34], ["TopMetal1", 559.28, 61.34], ["TopMetal1", 559.28, 161.34], ["TopMetal1", 559.28, 261.34], ["TopMetal1", 559.28, 361.34], ["TopMetal1", 559.28, 461.34], ["TopMetal1", 559.28, 561.34], ["TopMetal1", 559.28, 661.34], ["TopMetal1", 559.28, 761.34], ["TopMetal1", 559.28, 861.34], ["TopMetal1", 559.28, 961.34], ["TopMetal1", 559.28, 1061.34], ["TopMetal1", 559.28, 1161.34], ["TopMetal1", 559.28, 1261.34], ["TopMetal1", 559.28, 1361.34], ["TopMetal1", 559.28, 1461.34], ["TopMetal1", 483.68, 61.34], ["TopMetal1", 483.68, 161.34], ["TopMetal1", 483.68, 261.34], ["TopMetal1", 483.68, 361.34], ["TopMetal1", 483.68, 461.34], ["TopMetal1", 483.68, 561.34], ["TopMetal1", 483.68, 661.34], ["TopMetal1", 483.68, 761.34], ["TopMetal1", 483.68, 861.34], ["TopMetal1", 483.68, 961.34], ["TopMetal1", 483.68, 1061.34], ["TopMetal1", 483.68, 1161.34], ["TopMetal1", 483.68, 1261.34], ["TopMetal1", 483.68, 1361.34], ["TopMetal1", 483.68, 1461.34], ["TopMetal1", 408.08, 61.34], ["TopMetal1", 408.08, 161.34], ["TopMetal1", 408.08, 261.34], ["TopMetal1", 408.08, 361.34], ["TopMetal1", 408.08, 461.34], ["TopMetal1", 408.08, 561.34], ["TopMetal1", 408.08, 661.34], ["TopMetal1", 408.08, 761.34], ["TopMetal1", 408.08, 861.34], ["TopMetal1", 408.08, 961.34], ["TopMetal1", 408.08, 1061.34], ["TopMetal1", 408.08, 1161.34], ["TopMetal1", 408.08, 1261.34], ["TopMetal1", 408.08, 1361.34], ["TopMetal1", 408.08, 1461.34], ["TopMetal1", 332.48, 61.34], ["TopMetal1", 332.48, 161.34], ["TopMetal1", 332.48, 261.34], ["TopMetal1", 332.48, 361.34], ["TopMetal1", 332.48, 461.34], ["TopMetal1", 332.48, 561.34], ["TopMetal1", 332.48, 661.34], ["TopMetal1", 332.48, 761.34], ["TopMetal1", 332.48, 861.34], ["TopMetal1", 332.48, 961.34], ["TopMetal1", 332.48, 1061.34], ["TopMetal1", 332.48, 1161.34], ["TopMetal1", 332.48, 1261.34], ["TopMetal1", 332.48, 1361.34], ["TopMetal1", 332.48, 1461.34], ["TopMetal1", 256.88, 61.34], ["TopMetal1", 256.88, 161.34], ["TopMetal1", 256.88, 261.34], ["TopMetal1", 256.88, 361.34], ["TopMetal1", 256.88, 461.34], ["TopMetal1", 256.88, 561.34], ["TopMetal1", 256.88, 661.34], ["TopMetal1", 256.88, 761.34], ["TopMetal1", 256.88, 861.34], ["TopMetal1", 256.88, 961.34], ["TopMetal1", 256.88, 1061.34], ["TopMetal1", 256.88, 1161.34], ["TopMetal1", 256.88, 1261.34], ["TopMetal1", 256.88, 1361.34], ["TopMetal1", 256.88, 1461.34], ["TopMetal1", 181.28, 61.34], ["TopMetal1", 181.28, 161.34], ["TopMetal1", 181.28, 261.34], ["TopMetal1", 181.28, 361.34], ["TopMetal1", 181.28, 461.34], ["TopMetal1", 181.28, 561.34], ["TopMetal1", 181.28, 661.34], ["TopMetal1", 181.28, 761.34], ["TopMetal1", 181.28, 861.34], ["TopMetal1", 181.28, 961.34], ["TopMetal1", 181.28, 1061.34], ["TopMetal1", 181.28, 1161.34], ["TopMetal1", 181.28, 1261.34], ["TopMetal1", 181.28, 1361.34], ["TopMetal1", 181.28, 1461.34], ["TopMetal1", 105.68, 61.34], ["TopMetal1", 105.68, 161.34], ["TopMetal1", 105.68, 261.34], ["TopMetal1", 105.68, 361.34], ["TopMetal1", 105.68, 461.34], ["TopMetal1", 105.68, 561.34], ["TopMetal1", 105.68, 661.34], ["TopMetal1", 105.68, 761.34], ["TopMetal1", 105.68, 861.34], ["TopMetal1", 105.68, 961.34], ["TopMetal1", 105.68, 1061.34], ["TopMetal1", 105.68, 1161.34], ["TopMetal1", 105.68, 1261.34], ["TopMetal1", 105.68, 1361.34], ["TopMetal1", 105.68, 1461.34], ["TopMetal1", 30.08, 61.34], ["TopMetal1", 30.08, 161.34], ["TopMetal1", 30.08, 261.34], ["TopMetal1", 30.08, 361.34], ["TopMetal1", 30.08, 461.34], ["TopMetal1", 30.08, 561.34], ["TopMetal1", 30.08, 661.34], ["TopMetal1", 30.08, 761.34], ["TopMetal1", 30.08, 861.34], ["TopMetal1", 30.08, 961.34], ["TopMetal1", 30.08, 1061.34], ["TopMetal1", 30.08, 1161.34], ["TopMetal1", 30.08, 1261.34], ["TopMetal1", 30.08, 1361.34], ["TopMetal1", 30.08, 1461.34]]
