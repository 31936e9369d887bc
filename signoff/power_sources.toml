# Written by flow/pdn.tcl: bump feed points of cfw on M9, in um
[power.sources]
VDD = [["M9", 22.230, 6.800], ["M9", 22.230, 8.800], ["M9", 22.230, 10.800], ["M9", 22.230, 12.800], ["M9", 22.230, 14.800], ["M9", 22.230, 16.800], ["M9", 22.230, 18.800], ["M9", 22.230, 20.800], ["M9", 22.230, 22.800], ["M9", 28.897, 5.600], ["M9", 28.897, 7.600], ["M9", 28.897, 9.600], ["M9", 28.897, 11.600], ["M9", 28.897, 13.600], ["M9", 28.897, 15.600], ["M9", 28.897, 17.600], ["M9", 28.897, 19.600], ["M9", 28.897, 21.600], ["M9", 28.897, 23.600], ["M9", 35.564, 9.933], ["M9", 35.564, 11.933], ["M9", 35.564, 13.933], ["M9", 35.564, 15.933], ["M9", 35.564, 17.933], ["M9", 35.564, 19.933], ["M9", 22.230, 86.800], ["M9", 22.230, 88.800], ["M9", 22.230, 90.800], ["M9", 22.230, 92.800], ["M9", 22.230, 94.800], ["M9", 22.230, 96.800], ["M9", 22.230, 98.800], ["M9", 22.230, 100.800], ["M9", 22.230, 102.800], ["M9", 28.897, 85.600], ["M9", 28.897, 87.600], ["M9", 28.897, 89.600], ["M9", 28.897, 91.600], ["M9", 28.897, 93.600], ["M9", 28.897, 95.600], ["M9", 28.897, 97.600], ["M9", 28.897, 99.600], ["M9", 28.897, 101.600], ["M9", 28.897, 103.600], ["M9", 35.564, 89.933], ["M9", 35.564, 91.933], ["M9", 35.564, 93.933], ["M9", 35.564, 95.933], ["M9", 35.564, 97.933], ["M9", 35.564, 99.933], ["M9", 22.230, 166.800], ["M9", 22.230, 168.800], ["M9", 22.230, 170.800], ["M9", 22.230, 172.800], ["M9", 22.230, 174.800], ["M9", 22.230, 176.800], ["M9", 22.230, 178.800], ["M9", 22.230, 180.800], ["M9", 22.230, 182.800], ["M9", 28.897, 165.600], ["M9", 28.897, 167.600], ["M9", 28.897, 169.600], ["M9", 28.897, 171.600], ["M9", 28.897, 173.600], ["M9", 28.897, 175.600], ["M9", 28.897, 177.600], ["M9", 28.897, 179.600], ["M9", 28.897, 181.600], ["M9", 28.897, 183.600], ["M9", 35.564, 169.933], ["M9", 35.564, 171.933], ["M9", 35.564, 173.933], ["M9", 35.564, 175.933], ["M9", 35.564, 177.933], ["M9", 35.564, 179.933], ["M9", 22.230, 246.800], ["M9", 22.230, 248.800], ["M9", 22.230, 250.800], ["M9", 22.230, 252.800], ["M9", 22.230, 254.800], ["M9", 22.230, 256.800], ["M9", 22.230, 258.800], ["M9", 22.230, 260.800], ["M9", 22.230, 262.800], ["M9", 28.897, 245.600], ["M9", 28.897, 247.600], ["M9", 28.897, 249.600], ["M9", 28.897, 251.600], ["M9", 28.897, 253.600], ["M9", 28.897, 255.600], ["M9", 28.897, 257.600], ["M9", 28.897, 259.600], ["M9", 28.897, 261.600], ["M9", 28.897, 263.600], ["M9", 35.564, 249.933], ["M9", 35.564, 251.933], ["M9", 35.564, 253.933], ["M9", 35.564, 255.933], ["M9", 35.564, 257.933], ["M9", 35.564, 259.933], ["M9", 62.232, 46.799], ["M9", 62.232, 48.799], ["M9", 62.232, 50.799], ["M9", 62.232, 52.799], ["M9", 62.232, 54.799], ["M9", 62.232, 56.799], ["M9", 62.232, 58.799], ["M9", 62.232, 60.799], ["M9", 62.232, 62.799], ["M9", 68.899, 45.600], ["M9", 68.899, 47.600], ["M9", 68.899, 49.600], ["M9", 68.899, 51.600], ["M9", 68.899, 53.600], ["M9", 68.899, 55.600], ["M9", 68.899, 57.600], ["M9", 68.899, 59.600], ["M9", 68.899, 61.600], ["M9", 68.899, 63.600], ["M9", 75.566, 49.936], ["M9", 75.566, 51.936], ["M9", 75.566, 53.936], ["M9", 75.566, 55.936], ["M9", 75.566, 57.936], ["M9", 75.566, 59.936], ["M9", 62.232, 126.799], ["M9", 62.232, 128.799], ["M9", 62.232, 130.799], ["M9", 62.232, 132.799], ["M9", 62.232, 134.799], ["M9", 62.232, 136.799], ["M9", 62.232, 138.799], ["M9", 62.232, 140.799], ["M9", 62.232, 142.799], ["M9", 68.899, 125.600], ["M9", 68.899, 127.600], ["M9", 68.899, 129.600], ["M9", 68.899, 131.600], ["M9", 68.899, 133.600], ["M9", 68.899, 135.600], ["M9", 68.899, 137.600], ["M9", 68.899, 139.600], ["M9", 68.899, 141.600], ["M9", 68.899, 143.600], ["M9", 75.566, 129.936], ["M9", 75.566, 131.936], ["M9", 75.566, 133.936], ["M9", 75.566, 135.936], ["M9", 75.566, 137.936], ["M9", 75.566, 139.936], ["M9", 62.232, 206.799], ["M9", 62.232, 208.799], ["M9", 62.232, 210.799], ["M9", 62.232, 212.799], ["M9", 62.232, 214.799], ["M9", 62.232, 216.799], ["M9", 62.232, 218.799], ["M9", 62.232, 220.799], ["M9", 62.232, 222.799], ["M9", 68.899, 205.600], ["M9", 68.899, 207.600], ["M9", 68.899, 209.600], ["M9", 68.899, 211.600], ["M9", 68.899, 213.600], ["M9", 68.899, 215.600], ["M9", 68.899, 217.600], ["M9", 68.899, 219.600], ["M9", 68.899, 221.600], ["M9", 68.899, 223.600], ["M9", 75.566, 209.936], ["M9", 75.566, 211.936], ["M9", 75.566, 213.936], ["M9", 75.566, 215.936], ["M9", 75.566, 217.936], ["M9", 75.566, 219.936], ["M9", 102.234, 6.797], ["M9", 102.234, 8.797], ["M9", 102.234, 10.797], ["M9", 102.234, 12.797], ["M9", 102.234, 14.797], ["M9", 102.234, 16.797], ["M9", 102.234, 18.797], ["M9", 102.234, 20.797], ["M9", 102.234, 22.797], ["M9", 108.901, 5.601], ["M9", 108.901, 7.601], ["M9", 108.901, 9.601], ["M9", 108.901, 11.601], ["M9", 108.901, 13.601], ["M9", 108.901, 15.601], ["M9", 108.901, 17.601], ["M9", 108.901, 19.601], ["M9", 108.901, 21.601], ["M9", 108.901, 23.601], ["M9", 115.568, 9.939], ["M9", 115.568, 11.939], ["M9", 115.568, 13.939], ["M9", 115.568, 15.939], ["M9", 115.568, 17.939], ["M9", 115.568, 19.939], ["M9", 102.234, 86.797], ["M9", 102.234, 88.797], ["M9", 102.234, 90.797], ["M9", 102.234, 92.797], ["M9", 102.234, 94.797], ["M9", 102.234, 96.797], ["M9", 102.234, 98.797], ["M9", 102.234, 100.797], ["M9", 102.234, 102.797], ["M9", 108.901, 85.601], ["M9", 108.901, 87.601], ["M9", 108.901, 89.601], ["M9", 108.901, 91.601], ["M9", 108.901, 93.601], ["M9", 108.901, 95.601], ["M9", 108.901, 97.601], ["M9", 108.901, 99.601], ["M9", 108.901, 101.601], ["M9", 108.901, 103.601], ["M9", 115.568, 89.939], ["M9", 115.568, 91.939], ["M9", 115.568, 93.939], ["M9", 115.568, 95.939], ["M9", 115.568, 97.939], ["M9", 115.568, 99.939], ["M9", 102.234, 166.797], ["M9", 102.234, 168.797], ["M9", 102.234, 170.797], ["M9", 102.234, 172.797], ["M9", 102.234, 174.797], ["M9", 102.234, 176.797], ["M9", 102.234, 178.797], ["M9", 102.234, 180.797], ["M9", 102.234, 182.797], ["M9", 108.901, 165.601], ["M9", 108.901, 167.601], ["M9", 108.901, 169.601], ["M9", 108.901, 171.601], ["M9", 108.901, 173.601], ["M9", 108.901, 175.601], ["M9", 108.901, 177.601], ["M9", 108.901, 179.601], ["M9", 108.901, 181.601], ["M9", 108.901, 183.601], ["M9", 115.568, 169.939], ["M9", 115.568, 171.939], ["M9", 115.568, 173.939], ["M9", 115.568, 175.939], ["M9", 115.568, 177.939], ["M9", 115.568, 179.939], ["M9", 102.234, 246.797], ["M9", 102.234, 248.797], ["M9", 102.234, 250.797], ["M9", 102.234, 252.797], ["M9", 102.234, 254.797], ["M9", 102.234, 256.797], ["M9", 102.234, 258.797], ["M9", 102.234, 260.797], ["M9", 102.234, 262.797], ["M9", 108.901, 245.601], ["M9", 108.901, 247.601], ["M9", 108.901, 249.601], ["M9", 108.901, 251.601], ["M9", 108.901, 253.601], ["M9", 108.901, 255.601], ["M9", 108.901, 257.601], ["M9", 108.901, 259.601], ["M9", 108.901, 261.601], ["M9", 108.901, 263.601], ["M9", 115.568, 249.939], ["M9", 115.568, 251.939], ["M9", 115.568, 253.939], ["M9", 115.568, 255.939], ["M9", 115.568, 257.939], ["M9", 115.568, 259.939]]
VSS = [["M9", 18.897, 49.932], ["M9", 18.897, 51.932], ["M9", 18.897, 53.932], ["M9", 18.897, 55.932], ["M9", 18.897, 57.932], ["M9", 18.897, 59.932], ["M9", 25.564, 45.600], ["M9", 25.564, 47.600], ["M9", 25.564, 49.600], ["M9", 25.564, 51.600], ["M9", 25.564, 53.600], ["M9", 25.564, 55.600], ["M9", 25.564, 57.600], ["M9", 25.564, 59.600], ["M9", 25.564, 61.600], ["M9", 25.564, 63.600], ["M9", 32.231, 46.800], ["M9", 32.231, 48.800], ["M9", 32.231, 50.800], ["M9", 32.231, 52.800], ["M9", 32.231, 54.800], ["M9", 32.231, 56.800], ["M9", 32.231, 58.800], ["M9", 32.231, 60.800], ["M9", 32.231, 62.800], ["M9", 18.897, 129.932], ["M9", 18.897, 131.932], ["M9", 18.897, 133.932], ["M9", 18.897, 135.932], ["M9", 18.897, 137.932], ["M9", 18.897, 139.932], ["M9", 25.564, 125.600], ["M9", 25.564, 127.600], ["M9", 25.564, 129.600], ["M9", 25.564, 131.600], ["M9", 25.564, 133.600], ["M9", 25.564, 135.600], ["M9", 25.564, 137.600], ["M9", 25.564, 139.600], ["M9", 25.564, 141.600], ["M9", 25.564, 143.600], ["M9", 32.231, 126.800], ["M9", 32.231, 128.800], ["M9", 32.231, 130.800], ["M9", 32.231, 132.800], ["M9", 32.231, 134.800], ["M9", 32.231, 136.800], ["M9", 32.231, 138.800], ["M9", 32.231, 140.800], ["M9", 32.231, 142.800], ["M9", 18.897, 209.932], ["M9", 18.897, 211.932], ["M9", 18.897, 213.932], ["M9", 18.897, 215.932], ["M9", 18.897, 217.932], ["M9", 18.897, 219.932], ["M9", 25.564, 205.600], ["M9", 25.564, 207.600], ["M9", 25.564, 209.600], ["M9", 25.564, 211.600], ["M9", 25.564, 213.600], ["M9", 25.564, 215.600], ["M9", 25.564, 217.600], ["M9", 25.564, 219.600], ["M9", 25.564, 221.600], ["M9", 25.564, 223.600], ["M9", 32.231, 206.800], ["M9", 32.231, 208.800], ["M9", 32.231, 210.800], ["M9", 32.231, 212.800], ["M9", 32.231, 214.800], ["M9", 32.231, 216.800], ["M9", 32.231, 218.800], ["M9", 32.231, 220.800], ["M9", 32.231, 222.800], ["M9", 58.899, 9.929], ["M9", 58.899, 11.929], ["M9", 58.899, 13.929], ["M9", 58.899, 15.929], ["M9", 58.899, 17.929], ["M9", 58.899, 19.929], ["M9", 65.566, 5.599], ["M9", 65.566, 7.599], ["M9", 65.566, 9.599], ["M9", 65.566, 11.599], ["M9", 65.566, 13.599], ["M9", 65.566, 15.599], ["M9", 65.566, 17.599], ["M9", 65.566, 19.599], ["M9", 65.566, 21.599], ["M9", 65.566, 23.599], ["M9", 72.233, 6.801], ["M9", 72.233, 8.801], ["M9", 72.233, 10.801], ["M9", 72.233, 12.801], ["M9", 72.233, 14.801], ["M9", 72.233, 16.801], ["M9", 72.233, 18.801], ["M9", 72.233, 20.801], ["M9", 72.233, 22.801], ["M9", 58.899, 89.929], ["M9", 58.899, 91.929], ["M9", 58.899, 93.929], ["M9", 58.899, 95.929], ["M9", 58.899, 97.929], ["M9", 58.899, 99.929], ["M9", 65.566, 85.599], ["M9", 65.566, 87.599], ["M9", 65.566, 89.599], ["M9", 65.566, 91.599], ["M9", 65.566, 93.599], ["M9", 65.566, 95.599], ["M9", 65.566, 97.599], ["M9", 65.566, 99.599], ["M9", 65.566, 101.599], ["M9", 65.566, 103.599], ["M9", 72.233, 86.801], ["M9", 72.233, 88.801], ["M9", 72.233, 90.801], ["M9", 72.233, 92.801], ["M9", 72.233, 94.801], ["M9", 72.233, 96.801], ["M9", 72.233, 98.801], ["M9", 72.233, 100.801], ["M9", 72.233, 102.801], ["M9", 58.899, 169.929], ["M9", 58.899, 171.929], ["M9", 58.899, 173.929], ["M9", 58.899, 175.929], ["M9", 58.899, 177.929], ["M9", 58.899, 179.929], ["M9", 65.566, 165.599], ["M9", 65.566, 167.599], ["M9", 65.566, 169.599], ["M9", 65.566, 171.599], ["M9", 65.566, 173.599], ["M9", 65.566, 175.599], ["M9", 65.566, 177.599], ["M9", 65.566, 179.599], ["M9", 65.566, 181.599], ["M9", 65.566, 183.599], ["M9", 72.233, 166.801], ["M9", 72.233, 168.801], ["M9", 72.233, 170.801], ["M9", 72.233, 172.801], ["M9", 72.233, 174.801], ["M9", 72.233, 176.801], ["M9", 72.233, 178.801], ["M9", 72.233, 180.801], ["M9", 72.233, 182.801], ["M9", 58.899, 249.929], ["M9", 58.899, 251.929], ["M9", 58.899, 253.929], ["M9", 58.899, 255.929], ["M9", 58.899, 257.929], ["M9", 58.899, 259.929], ["M9", 65.566, 245.599], ["M9", 65.566, 247.599], ["M9", 65.566, 249.599], ["M9", 65.566, 251.599], ["M9", 65.566, 253.599], ["M9", 65.566, 255.599], ["M9", 65.566, 257.599], ["M9", 65.566, 259.599], ["M9", 65.566, 261.599], ["M9", 65.566, 263.599], ["M9", 72.233, 246.801], ["M9", 72.233, 248.801], ["M9", 72.233, 250.801], ["M9", 72.233, 252.801], ["M9", 72.233, 254.801], ["M9", 72.233, 256.801], ["M9", 72.233, 258.801], ["M9", 72.233, 260.801], ["M9", 72.233, 262.801], ["M9", 98.901, 49.926], ["M9", 98.901, 51.926], ["M9", 98.901, 53.926], ["M9", 98.901, 55.926], ["M9", 98.901, 57.926], ["M9", 98.901, 59.926], ["M9", 105.568, 45.599], ["M9", 105.568, 47.599], ["M9", 105.568, 49.599], ["M9", 105.568, 51.599], ["M9", 105.568, 53.599], ["M9", 105.568, 55.599], ["M9", 105.568, 57.599], ["M9", 105.568, 59.599], ["M9", 105.568, 61.599], ["M9", 105.568, 63.599], ["M9", 112.235, 46.803], ["M9", 112.235, 48.803], ["M9", 112.235, 50.803], ["M9", 112.235, 52.803], ["M9", 112.235, 54.803], ["M9", 112.235, 56.803], ["M9", 112.235, 58.803], ["M9", 112.235, 60.803], ["M9", 112.235, 62.803], ["M9", 98.901, 129.926], ["M9", 98.901, 131.926], ["M9", 98.901, 133.926], ["M9", 98.901, 135.926], ["M9", 98.901, 137.926], ["M9", 98.901, 139.926], ["M9", 105.568, 125.599], ["M9", 105.568, 127.599], ["M9", 105.568, 129.599], ["M9", 105.568, 131.599], ["M9", 105.568, 133.599], ["M9", 105.568, 135.599], ["M9", 105.568, 137.599], ["M9", 105.568, 139.599], ["M9", 105.568, 141.599], ["M9", 105.568, 143.599], ["M9", 112.235, 126.803], ["M9", 112.235, 128.803], ["M9", 112.235, 130.803], ["M9", 112.235, 132.803], ["M9", 112.235, 134.803], ["M9", 112.235, 136.803], ["M9", 112.235, 138.803], ["M9", 112.235, 140.803], ["M9", 112.235, 142.803], ["M9", 98.901, 209.926], ["M9", 98.901, 211.926], ["M9", 98.901, 213.926], ["M9", 98.901, 215.926], ["M9", 98.901, 217.926], ["M9", 98.901, 219.926], ["M9", 105.568, 205.599], ["M9", 105.568, 207.599], ["M9", 105.568, 209.599], ["M9", 105.568, 211.599], ["M9", 105.568, 213.599], ["M9", 105.568, 215.599], ["M9", 105.568, 217.599], ["M9", 105.568, 219.599], ["M9", 105.568, 221.599], ["M9", 105.568, 223.599], ["M9", 112.235, 206.803], ["M9", 112.235, 208.803], ["M9", 112.235, 210.803], ["M9", 112.235, 212.803], ["M9", 112.235, 214.803], ["M9", 112.235, 216.803], ["M9", 112.235, 218.803], ["M9", 112.235, 220.803], ["M9", 112.235, 222.803]]
