# Written by flow/pdn.tcl: bump feed points of cfw on M9, in um
[power.sources]
VDD = [["M9", 19.665, 21.670], ["M9", 19.665, 23.670], ["M9", 19.665, 25.670], ["M9", 19.665, 27.670], ["M9", 19.665, 29.670], ["M9", 19.665, 31.670], ["M9", 19.665, 33.670], ["M9", 19.665, 35.670], ["M9", 19.665, 37.670], ["M9", 26.332, 20.470], ["M9", 26.332, 22.470], ["M9", 26.332, 24.470], ["M9", 26.332, 26.470], ["M9", 26.332, 28.470], ["M9", 26.332, 30.470], ["M9", 26.332, 32.470], ["M9", 26.332, 34.470], ["M9", 26.332, 36.470], ["M9", 26.332, 38.470], ["M9", 32.999, 24.803], ["M9", 32.999, 26.803], ["M9", 32.999, 28.803], ["M9", 32.999, 30.803], ["M9", 32.999, 32.803], ["M9", 32.999, 34.803], ["M9", 19.665, 101.670], ["M9", 19.665, 103.670], ["M9", 19.665, 105.670], ["M9", 19.665, 107.670], ["M9", 19.665, 109.670], ["M9", 19.665, 111.670], ["M9", 19.665, 113.670], ["M9", 19.665, 115.670], ["M9", 19.665, 117.670], ["M9", 26.332, 100.470], ["M9", 26.332, 102.470], ["M9", 26.332, 104.470], ["M9", 26.332, 106.470], ["M9", 26.332, 108.470], ["M9", 26.332, 110.470], ["M9", 26.332, 112.470], ["M9", 26.332, 114.470], ["M9", 26.332, 116.470], ["M9", 26.332, 118.470], ["M9", 32.999, 104.803], ["M9", 32.999, 106.803], ["M9", 32.999, 108.803], ["M9", 32.999, 110.803], ["M9", 32.999, 112.803], ["M9", 32.999, 114.803], ["M9", 19.665, 181.670], ["M9", 19.665, 183.670], ["M9", 19.665, 185.670], ["M9", 19.665, 187.670], ["M9", 19.665, 189.670], ["M9", 19.665, 191.670], ["M9", 19.665, 193.670], ["M9", 19.665, 195.670], ["M9", 19.665, 197.670], ["M9", 26.332, 180.470], ["M9", 26.332, 182.470], ["M9", 26.332, 184.470], ["M9", 26.332, 186.470], ["M9", 26.332, 188.470], ["M9", 26.332, 190.470], ["M9", 26.332, 192.470], ["M9", 26.332, 194.470], ["M9", 26.332, 196.470], ["M9", 26.332, 198.470], ["M9", 32.999, 184.803], ["M9", 32.999, 186.803], ["M9", 32.999, 188.803], ["M9", 32.999, 190.803], ["M9", 32.999, 192.803], ["M9", 32.999, 194.803], ["M9", 59.667, 61.669], ["M9", 59.667, 63.669], ["M9", 59.667, 65.669], ["M9", 59.667, 67.669], ["M9", 59.667, 69.669], ["M9", 59.667, 71.669], ["M9", 59.667, 73.669], ["M9", 59.667, 75.669], ["M9", 59.667, 77.669], ["M9", 66.334, 60.470], ["M9", 66.334, 62.470], ["M9", 66.334, 64.470], ["M9", 66.334, 66.470], ["M9", 66.334, 68.470], ["M9", 66.334, 70.470], ["M9", 66.334, 72.470], ["M9", 66.334, 74.470], ["M9", 66.334, 76.470], ["M9", 66.334, 78.470], ["M9", 73.001, 64.806], ["M9", 73.001, 66.806], ["M9", 73.001, 68.806], ["M9", 73.001, 70.806], ["M9", 73.001, 72.806], ["M9", 73.001, 74.806], ["M9", 59.667, 141.669], ["M9", 59.667, 143.669], ["M9", 59.667, 145.669], ["M9", 59.667, 147.669], ["M9", 59.667, 149.669], ["M9", 59.667, 151.669], ["M9", 59.667, 153.669], ["M9", 59.667, 155.669], ["M9", 59.667, 157.669], ["M9", 66.334, 140.470], ["M9", 66.334, 142.470], ["M9", 66.334, 144.470], ["M9", 66.334, 146.470], ["M9", 66.334, 148.470], ["M9", 66.334, 150.470], ["M9", 66.334, 152.470], ["M9", 66.334, 154.470], ["M9", 66.334, 156.470], ["M9", 66.334, 158.470], ["M9", 73.001, 144.806], ["M9", 73.001, 146.806], ["M9", 73.001, 148.806], ["M9", 73.001, 150.806], ["M9", 73.001, 152.806], ["M9", 73.001, 154.806], ["M9", 59.667, 221.669], ["M9", 59.667, 223.669], ["M9", 59.667, 225.669], ["M9", 59.667, 227.669], ["M9", 59.667, 229.669], ["M9", 59.667, 231.669], ["M9", 59.667, 233.669], ["M9", 59.667, 235.669], ["M9", 59.667, 237.669], ["M9", 66.334, 220.470], ["M9", 66.334, 222.470], ["M9", 66.334, 224.470], ["M9", 66.334, 226.470], ["M9", 66.334, 228.470], ["M9", 66.334, 230.470], ["M9", 66.334, 232.470], ["M9", 66.334, 234.470], ["M9", 66.334, 236.470], ["M9", 66.334, 238.470], ["M9", 73.001, 224.806], ["M9", 73.001, 226.806], ["M9", 73.001, 228.806], ["M9", 73.001, 230.806], ["M9", 73.001, 232.806], ["M9", 73.001, 234.806], ["M9", 99.669, 21.667], ["M9", 99.669, 23.667], ["M9", 99.669, 25.667], ["M9", 99.669, 27.667], ["M9", 99.669, 29.667], ["M9", 99.669, 31.667], ["M9", 99.669, 33.667], ["M9", 99.669, 35.667], ["M9", 99.669, 37.667], ["M9", 106.336, 20.471], ["M9", 106.336, 22.471], ["M9", 106.336, 24.471], ["M9", 106.336, 26.471], ["M9", 106.336, 28.471], ["M9", 106.336, 30.471], ["M9", 106.336, 32.471], ["M9", 106.336, 34.471], ["M9", 106.336, 36.471], ["M9", 106.336, 38.471], ["M9", 113.003, 24.809], ["M9", 113.003, 26.809], ["M9", 113.003, 28.809], ["M9", 113.003, 30.809], ["M9", 113.003, 32.809], ["M9", 113.003, 34.809], ["M9", 99.669, 101.667], ["M9", 99.669, 103.667], ["M9", 99.669, 105.667], ["M9", 99.669, 107.667], ["M9", 99.669, 109.667], ["M9", 99.669, 111.667], ["M9", 99.669, 113.667], ["M9", 99.669, 115.667], ["M9", 99.669, 117.667], ["M9", 106.336, 100.471], ["M9", 106.336, 102.471], ["M9", 106.336, 104.471], ["M9", 106.336, 106.471], ["M9", 106.336, 108.471], ["M9", 106.336, 110.471], ["M9", 106.336, 112.471], ["M9", 106.336, 114.471], ["M9", 106.336, 116.471], ["M9", 106.336, 118.471], ["M9", 113.003, 104.809], ["M9", 113.003, 106.809], ["M9", 113.003, 108.809], ["M9", 113.003, 110.809], ["M9", 113.003, 112.809], ["M9", 113.003, 114.809], ["M9", 99.669, 181.667], ["M9", 99.669, 183.667], ["M9", 99.669, 185.667], ["M9", 99.669, 187.667], ["M9", 99.669, 189.667], ["M9", 99.669, 191.667], ["M9", 99.669, 193.667], ["M9", 99.669, 195.667], ["M9", 99.669, 197.667], ["M9", 106.336, 180.471], ["M9", 106.336, 182.471], ["M9", 106.336, 184.471], ["M9", 106.336, 186.471], ["M9", 106.336, 188.471], ["M9", 106.336, 190.471], ["M9", 106.336, 192.471], ["M9", 106.336, 194.471], ["M9", 106.336, 196.471], ["M9", 106.336, 198.471], ["M9", 113.003, 184.809], ["M9", 113.003, 186.809], ["M9", 113.003, 188.809], ["M9", 113.003, 190.809], ["M9", 113.003, 192.809], ["M9", 113.003, 194.809]]
VSS = [["M9", 16.332, 64.802], ["M9", 16.332, 66.802], ["M9", 16.332, 68.802], ["M9", 16.332, 70.802], ["M9", 16.332, 72.802], ["M9", 16.332, 74.802], ["M9", 22.999, 60.470], ["M9", 22.999, 62.470], ["M9", 22.999, 64.470], ["M9", 22.999, 66.470], ["M9", 22.999, 68.470], ["M9", 22.999, 70.470], ["M9", 22.999, 72.470], ["M9", 22.999, 74.470], ["M9", 22.999, 76.470], ["M9", 22.999, 78.470], ["M9", 29.666, 61.670], ["M9", 29.666, 63.670], ["M9", 29.666, 65.670], ["M9", 29.666, 67.670], ["M9", 29.666, 69.670], ["M9", 29.666, 71.670], ["M9", 29.666, 73.670], ["M9", 29.666, 75.670], ["M9", 29.666, 77.670], ["M9", 16.332, 144.802], ["M9", 16.332, 146.802], ["M9", 16.332, 148.802], ["M9", 16.332, 150.802], ["M9", 16.332, 152.802], ["M9", 16.332, 154.802], ["M9", 22.999, 140.470], ["M9", 22.999, 142.470], ["M9", 22.999, 144.470], ["M9", 22.999, 146.470], ["M9", 22.999, 148.470], ["M9", 22.999, 150.470], ["M9", 22.999, 152.470], ["M9", 22.999, 154.470], ["M9", 22.999, 156.470], ["M9", 22.999, 158.470], ["M9", 29.666, 141.670], ["M9", 29.666, 143.670], ["M9", 29.666, 145.670], ["M9", 29.666, 147.670], ["M9", 29.666, 149.670], ["M9", 29.666, 151.670], ["M9", 29.666, 153.670], ["M9", 29.666, 155.670], ["M9", 29.666, 157.670], ["M9", 16.332, 224.802], ["M9", 16.332, 226.802], ["M9", 16.332, 228.802], ["M9", 16.332, 230.802], ["M9", 16.332, 232.802], ["M9", 16.332, 234.802], ["M9", 22.999, 220.470], ["M9", 22.999, 222.470], ["M9", 22.999, 224.470], ["M9", 22.999, 226.470], ["M9", 22.999, 228.470], ["M9", 22.999, 230.470], ["M9", 22.999, 232.470], ["M9", 22.999, 234.470], ["M9", 22.999, 236.470], ["M9", 22.999, 238.470], ["M9", 29.666, 221.670], ["M9", 29.666, 223.670], ["M9", 29.666, 225.670], ["M9", 29.666, 227.670], ["M9", 29.666, 229.670], ["M9", 29.666, 231.670], ["M9", 29.666, 233.670], ["M9", 29.666, 235.670], ["M9", 29.666, 237.670], ["M9", 56.334, 24.799], ["M9", 56.334, 26.799], ["M9", 56.334, 28.799], ["M9", 56.334, 30.799], ["M9", 56.334, 32.799], ["M9", 56.334, 34.799], ["M9", 63.001, 20.469], ["M9", 63.001, 22.469], ["M9", 63.001, 24.469], ["M9", 63.001, 26.469], ["M9", 63.001, 28.469], ["M9", 63.001, 30.469], ["M9", 63.001, 32.469], ["M9", 63.001, 34.469], ["M9", 63.001, 36.469], ["M9", 63.001, 38.469], ["M9", 69.668, 21.671], ["M9", 69.668, 23.671], ["M9", 69.668, 25.671], ["M9", 69.668, 27.671], ["M9", 69.668, 29.671], ["M9", 69.668, 31.671], ["M9", 69.668, 33.671], ["M9", 69.668, 35.671], ["M9", 69.668, 37.671], ["M9", 56.334, 104.799], ["M9", 56.334, 106.799], ["M9", 56.334, 108.799], ["M9", 56.334, 110.799], ["M9", 56.334, 112.799], ["M9", 56.334, 114.799], ["M9", 63.001, 100.469], ["M9", 63.001, 102.469], ["M9", 63.001, 104.469], ["M9", 63.001, 106.469], ["M9", 63.001, 108.469], ["M9", 63.001, 110.469], ["M9", 63.001, 112.469], ["M9", 63.001, 114.469], ["M9", 63.001, 116.469], ["M9", 63.001, 118.469], ["M9", 69.668, 101.671], ["M9", 69.668, 103.671], ["M9", 69.668, 105.671], ["M9", 69.668, 107.671], ["M9", 69.668, 109.671], ["M9", 69.668, 111.671], ["M9", 69.668, 113.671], ["M9", 69.668, 115.671], ["M9", 69.668, 117.671], ["M9", 56.334, 184.799], ["M9", 56.334, 186.799], ["M9", 56.334, 188.799], ["M9", 56.334, 190.799], ["M9", 56.334, 192.799], ["M9", 56.334, 194.799], ["M9", 63.001, 180.469], ["M9", 63.001, 182.469], ["M9", 63.001, 184.469], ["M9", 63.001, 186.469], ["M9", 63.001, 188.469], ["M9", 63.001, 190.469], ["M9", 63.001, 192.469], ["M9", 63.001, 194.469], ["M9", 63.001, 196.469], ["M9", 63.001, 198.469], ["M9", 69.668, 181.671], ["M9", 69.668, 183.671], ["M9", 69.668, 185.671], ["M9", 69.668, 187.671], ["M9", 69.668, 189.671], ["M9", 69.668, 191.671], ["M9", 69.668, 193.671], ["M9", 69.668, 195.671], ["M9", 69.668, 197.671], ["M9", 96.336, 64.796], ["M9", 96.336, 66.796], ["M9", 96.336, 68.796], ["M9", 96.336, 70.796], ["M9", 96.336, 72.796], ["M9", 96.336, 74.796], ["M9", 103.003, 60.469], ["M9", 103.003, 62.469], ["M9", 103.003, 64.469], ["M9", 103.003, 66.469], ["M9", 103.003, 68.469], ["M9", 103.003, 70.469], ["M9", 103.003, 72.469], ["M9", 103.003, 74.469], ["M9", 103.003, 76.469], ["M9", 103.003, 78.469], ["M9", 109.670, 61.673], ["M9", 109.670, 63.673], ["M9", 109.670, 65.673], ["M9", 109.670, 67.673], ["M9", 109.670, 69.673], ["M9", 109.670, 71.673], ["M9", 109.670, 73.673], ["M9", 109.670, 75.673], ["M9", 109.670, 77.673], ["M9", 96.336, 144.796], ["M9", 96.336, 146.796], ["M9", 96.336, 148.796], ["M9", 96.336, 150.796], ["M9", 96.336, 152.796], ["M9", 96.336, 154.796], ["M9", 103.003, 140.469], ["M9", 103.003, 142.469], ["M9", 103.003, 144.469], ["M9", 103.003, 146.469], ["M9", 103.003, 148.469], ["M9", 103.003, 150.469], ["M9", 103.003, 152.469], ["M9", 103.003, 154.469], ["M9", 103.003, 156.469], ["M9", 103.003, 158.469], ["M9", 109.670, 141.673], ["M9", 109.670, 143.673], ["M9", 109.670, 145.673], ["M9", 109.670, 147.673], ["M9", 109.670, 149.673], ["M9", 109.670, 151.673], ["M9", 109.670, 153.673], ["M9", 109.670, 155.673], ["M9", 109.670, 157.673], ["M9", 96.336, 224.796], ["M9", 96.336, 226.796], ["M9", 96.336, 228.796], ["M9", 96.336, 230.796], ["M9", 96.336, 232.796], ["M9", 96.336, 234.796], ["M9", 103.003, 220.469], ["M9", 103.003, 222.469], ["M9", 103.003, 224.469], ["M9", 103.003, 226.469], ["M9", 103.003, 228.469], ["M9", 103.003, 230.469], ["M9", 103.003, 232.469], ["M9", 103.003, 234.469], ["M9", 103.003, 236.469], ["M9", 103.003, 238.469], ["M9", 109.670, 221.673], ["M9", 109.670, 223.673], ["M9", 109.670, 225.673], ["M9", 109.670, 227.673], ["M9", 109.670, 229.673], ["M9", 109.670, 231.673], ["M9", 109.670, 233.673], ["M9", 109.670, 235.673], ["M9", 109.670, 237.673]]
