# Each bump feeds its rail at points on the M9 straps under its 16 um pad, written by
# flow/gcm_engine/bump_sources.tcl from flow/gcm_engine/bumps.csv and the grid.
[power]
sources.VDD = [
  ["M9", 31.490, 7.240],
  ["M9", 31.490, 11.240],
  ["M9", 31.490, 15.240],
  ["M9", 31.490, 19.240],
  ["M9", 31.490, 23.240],
  ["M9", 25.240, 7.240],
  ["M9", 25.240, 11.240],
  ["M9", 25.240, 15.240],
  ["M9", 25.240, 19.240],
  ["M9", 25.240, 23.240],
  ["M9", 18.990, 7.240],
  ["M9", 18.990, 11.240],
  ["M9", 18.990, 15.240],
  ["M9", 18.990, 19.240],
  ["M9", 18.990, 23.240],
  ["M9", 131.490, 7.240],
  ["M9", 131.490, 11.240],
  ["M9", 131.490, 15.240],
  ["M9", 131.490, 19.240],
  ["M9", 131.490, 23.240],
  ["M9", 125.240, 7.240],
  ["M9", 125.240, 11.240],
  ["M9", 125.240, 15.240],
  ["M9", 125.240, 19.240],
  ["M9", 125.240, 23.240],
  ["M9", 118.990, 7.240],
  ["M9", 118.990, 11.240],
  ["M9", 118.990, 15.240],
  ["M9", 118.990, 19.240],
  ["M9", 118.990, 23.240],
  ["M9", 231.490, 7.240],
  ["M9", 231.490, 11.240],
  ["M9", 231.490, 15.240],
  ["M9", 231.490, 19.240],
  ["M9", 231.490, 23.240],
  ["M9", 225.240, 7.240],
  ["M9", 225.240, 11.240],
  ["M9", 225.240, 15.240],
  ["M9", 225.240, 19.240],
  ["M9", 225.240, 23.240],
  ["M9", 218.990, 7.240],
  ["M9", 218.990, 11.240],
  ["M9", 218.990, 15.240],
  ["M9", 218.990, 19.240],
  ["M9", 218.990, 23.240],
  ["M9", 81.490, 57.240],
  ["M9", 81.490, 61.240],
  ["M9", 81.490, 65.240],
  ["M9", 81.490, 69.240],
  ["M9", 81.490, 73.240],
  ["M9", 75.240, 57.240],
  ["M9", 75.240, 61.240],
  ["M9", 75.240, 65.240],
  ["M9", 75.240, 69.240],
  ["M9", 75.240, 73.240],
  ["M9", 68.990, 57.240],
  ["M9", 68.990, 61.240],
  ["M9", 68.990, 65.240],
  ["M9", 68.990, 69.240],
  ["M9", 68.990, 73.240],
  ["M9", 181.490, 57.240],
  ["M9", 181.490, 61.240],
  ["M9", 181.490, 65.240],
  ["M9", 181.490, 69.240],
  ["M9", 181.490, 73.240],
  ["M9", 175.240, 57.240],
  ["M9", 175.240, 61.240],
  ["M9", 175.240, 65.240],
  ["M9", 175.240, 69.240],
  ["M9", 175.240, 73.240],
  ["M9", 168.990, 57.240],
  ["M9", 168.990, 61.240],
  ["M9", 168.990, 65.240],
  ["M9", 168.990, 69.240],
  ["M9", 168.990, 73.240],
  ["M9", 31.490, 107.240],
  ["M9", 31.490, 111.240],
  ["M9", 31.490, 115.240],
  ["M9", 31.490, 119.240],
  ["M9", 31.490, 123.240],
  ["M9", 25.240, 107.240],
  ["M9", 25.240, 111.240],
  ["M9", 25.240, 115.240],
  ["M9", 25.240, 119.240],
  ["M9", 25.240, 123.240],
  ["M9", 18.990, 107.240],
  ["M9", 18.990, 111.240],
  ["M9", 18.990, 115.240],
  ["M9", 18.990, 119.240],
  ["M9", 18.990, 123.240],
  ["M9", 131.490, 107.240],
  ["M9", 131.490, 111.240],
  ["M9", 131.490, 115.240],
  ["M9", 131.490, 119.240],
  ["M9", 131.490, 123.240],
  ["M9", 125.240, 107.240],
  ["M9", 125.240, 111.240],
  ["M9", 125.240, 115.240],
  ["M9", 125.240, 119.240],
  ["M9", 125.240, 123.240],
  ["M9", 118.990, 107.240],
  ["M9", 118.990, 111.240],
  ["M9", 118.990, 115.240],
  ["M9", 118.990, 119.240],
  ["M9", 118.990, 123.240],
  ["M9", 231.490, 107.240],
  ["M9", 231.490, 111.240],
  ["M9", 231.490, 115.240],
  ["M9", 231.490, 119.240],
  ["M9", 231.490, 123.240],
  ["M9", 225.240, 107.240],
  ["M9", 225.240, 111.240],
  ["M9", 225.240, 115.240],
  ["M9", 225.240, 119.240],
  ["M9", 225.240, 123.240],
  ["M9", 218.990, 107.240],
  ["M9", 218.990, 111.240],
  ["M9", 218.990, 115.240],
  ["M9", 218.990, 119.240],
  ["M9", 218.990, 123.240],
  ["M9", 81.490, 157.240],
  ["M9", 81.490, 161.240],
  ["M9", 81.490, 165.240],
  ["M9", 81.490, 169.240],
  ["M9", 81.490, 173.240],
  ["M9", 75.240, 157.240],
  ["M9", 75.240, 161.240],
  ["M9", 75.240, 165.240],
  ["M9", 75.240, 169.240],
  ["M9", 75.240, 173.240],
  ["M9", 68.990, 157.240],
  ["M9", 68.990, 161.240],
  ["M9", 68.990, 165.240],
  ["M9", 68.990, 169.240],
  ["M9", 68.990, 173.240],
  ["M9", 181.490, 157.240],
  ["M9", 181.490, 161.240],
  ["M9", 181.490, 165.240],
  ["M9", 181.490, 169.240],
  ["M9", 181.490, 173.240],
  ["M9", 175.240, 157.240],
  ["M9", 175.240, 161.240],
  ["M9", 175.240, 165.240],
  ["M9", 175.240, 169.240],
  ["M9", 175.240, 173.240],
  ["M9", 168.990, 157.240],
  ["M9", 168.990, 161.240],
  ["M9", 168.990, 165.240],
  ["M9", 168.990, 169.240],
  ["M9", 168.990, 173.240],
  ["M9", 31.490, 207.240],
  ["M9", 31.490, 211.240],
  ["M9", 31.490, 215.240],
  ["M9", 31.490, 219.240],
  ["M9", 31.490, 223.240],
  ["M9", 25.240, 207.240],
  ["M9", 25.240, 211.240],
  ["M9", 25.240, 215.240],
  ["M9", 25.240, 219.240],
  ["M9", 25.240, 223.240],
  ["M9", 18.990, 207.240],
  ["M9", 18.990, 211.240],
  ["M9", 18.990, 215.240],
  ["M9", 18.990, 219.240],
  ["M9", 18.990, 223.240],
  ["M9", 131.490, 207.240],
  ["M9", 131.490, 211.240],
  ["M9", 131.490, 215.240],
  ["M9", 131.490, 219.240],
  ["M9", 131.490, 223.240],
  ["M9", 125.240, 207.240],
  ["M9", 125.240, 211.240],
  ["M9", 125.240, 215.240],
  ["M9", 125.240, 219.240],
  ["M9", 125.240, 223.240],
  ["M9", 118.990, 207.240],
  ["M9", 118.990, 211.240],
  ["M9", 118.990, 215.240],
  ["M9", 118.990, 219.240],
  ["M9", 118.990, 223.240],
  ["M9", 231.490, 207.240],
  ["M9", 231.490, 211.240],
  ["M9", 231.490, 215.240],
  ["M9", 231.490, 219.240],
  ["M9", 231.490, 223.240],
  ["M9", 225.240, 207.240],
  ["M9", 225.240, 211.240],
  ["M9", 225.240, 215.240],
  ["M9", 225.240, 219.240],
  ["M9", 225.240, 223.240],
  ["M9", 218.990, 207.240],
  ["M9", 218.990, 211.240],
  ["M9", 218.990, 215.240],
  ["M9", 218.990, 219.240],
  ["M9", 218.990, 223.240],
  ["M9", 81.490, 257.240],
  ["M9", 81.490, 261.240],
  ["M9", 81.490, 265.240],
  ["M9", 81.490, 269.240],
  ["M9", 81.490, 273.240],
  ["M9", 75.240, 257.240],
  ["M9", 75.240, 261.240],
  ["M9", 75.240, 265.240],
  ["M9", 75.240, 269.240],
  ["M9", 75.240, 273.240],
  ["M9", 68.990, 257.240],
  ["M9", 68.990, 261.240],
  ["M9", 68.990, 265.240],
  ["M9", 68.990, 269.240],
  ["M9", 68.990, 273.240],
  ["M9", 181.490, 257.240],
  ["M9", 181.490, 261.240],
  ["M9", 181.490, 265.240],
  ["M9", 181.490, 269.240],
  ["M9", 181.490, 273.240],
  ["M9", 175.240, 257.240],
  ["M9", 175.240, 261.240],
  ["M9", 175.240, 265.240],
  ["M9", 175.240, 269.240],
  ["M9", 175.240, 273.240],
  ["M9", 168.990, 257.240],
  ["M9", 168.990, 261.240],
  ["M9", 168.990, 265.240],
  ["M9", 168.990, 269.240],
  ["M9", 168.990, 273.240],
  ["M9", 31.490, 307.240],
  ["M9", 31.490, 311.240],
  ["M9", 31.490, 315.240],
  ["M9", 31.490, 319.240],
  ["M9", 31.490, 323.240],
  ["M9", 25.240, 307.240],
  ["M9", 25.240, 311.240],
  ["M9", 25.240, 315.240],
  ["M9", 25.240, 319.240],
  ["M9", 25.240, 323.240],
  ["M9", 18.990, 307.240],
  ["M9", 18.990, 311.240],
  ["M9", 18.990, 315.240],
  ["M9", 18.990, 319.240],
  ["M9", 18.990, 323.240],
  ["M9", 131.490, 307.240],
  ["M9", 131.490, 311.240],
  ["M9", 131.490, 315.240],
  ["M9", 131.490, 319.240],
  ["M9", 131.490, 323.240],
  ["M9", 125.240, 307.240],
  ["M9", 125.240, 311.240],
  ["M9", 125.240, 315.240],
  ["M9", 125.240, 319.240],
  ["M9", 125.240, 323.240],
  ["M9", 118.990, 307.240],
  ["M9", 118.990, 311.240],
  ["M9", 118.990, 315.240],
  ["M9", 118.990, 319.240],
  ["M9", 118.990, 323.240],
  ["M9", 231.490, 307.240],
  ["M9", 231.490, 311.240],
  ["M9", 231.490, 315.240],
  ["M9", 231.490, 319.240],
  ["M9", 231.490, 323.240],
  ["M9", 225.240, 307.240],
  ["M9", 225.240, 311.240],
  ["M9", 225.240, 315.240],
  ["M9", 225.240, 319.240],
  ["M9", 225.240, 323.240],
  ["M9", 218.990, 307.240],
  ["M9", 218.990, 311.240],
  ["M9", 218.990, 315.240],
  ["M9", 218.990, 319.240],
  ["M9", 218.990, 323.240],
]
sources.VSS = [
  ["M9", 78.490, 7.240],
  ["M9", 78.490, 11.240],
  ["M9", 78.490, 15.240],
  ["M9", 78.490, 19.240],
  ["M9", 78.490, 23.240],
  ["M9", 72.240, 7.240],
  ["M9", 72.240, 11.240],
  ["M9", 72.240, 15.240],
  ["M9", 72.240, 19.240],
  ["M9", 72.240, 23.240],
  ["M9", 178.490, 7.240],
  ["M9", 178.490, 11.240],
  ["M9", 178.490, 15.240],
  ["M9", 178.490, 19.240],
  ["M9", 178.490, 23.240],
  ["M9", 172.240, 7.240],
  ["M9", 172.240, 11.240],
  ["M9", 172.240, 15.240],
  ["M9", 172.240, 19.240],
  ["M9", 172.240, 23.240],
  ["M9", 28.490, 57.240],
  ["M9", 28.490, 61.240],
  ["M9", 28.490, 65.240],
  ["M9", 28.490, 69.240],
  ["M9", 28.490, 73.240],
  ["M9", 22.240, 57.240],
  ["M9", 22.240, 61.240],
  ["M9", 22.240, 65.240],
  ["M9", 22.240, 69.240],
  ["M9", 22.240, 73.240],
  ["M9", 128.490, 57.240],
  ["M9", 128.490, 61.240],
  ["M9", 128.490, 65.240],
  ["M9", 128.490, 69.240],
  ["M9", 128.490, 73.240],
  ["M9", 122.240, 57.240],
  ["M9", 122.240, 61.240],
  ["M9", 122.240, 65.240],
  ["M9", 122.240, 69.240],
  ["M9", 122.240, 73.240],
  ["M9", 228.490, 57.240],
  ["M9", 228.490, 61.240],
  ["M9", 228.490, 65.240],
  ["M9", 228.490, 69.240],
  ["M9", 228.490, 73.240],
  ["M9", 222.240, 57.240],
  ["M9", 222.240, 61.240],
  ["M9", 222.240, 65.240],
  ["M9", 222.240, 69.240],
  ["M9", 222.240, 73.240],
  ["M9", 78.490, 107.240],
  ["M9", 78.490, 111.240],
  ["M9", 78.490, 115.240],
  ["M9", 78.490, 119.240],
  ["M9", 78.490, 123.240],
  ["M9", 72.240, 107.240],
  ["M9", 72.240, 111.240],
  ["M9", 72.240, 115.240],
  ["M9", 72.240, 119.240],
  ["M9", 72.240, 123.240],
  ["M9", 178.490, 107.240],
  ["M9", 178.490, 111.240],
  ["M9", 178.490, 115.240],
  ["M9", 178.490, 119.240],
  ["M9", 178.490, 123.240],
  ["M9", 172.240, 107.240],
  ["M9", 172.240, 111.240],
  ["M9", 172.240, 115.240],
  ["M9", 172.240, 119.240],
  ["M9", 172.240, 123.240],
  ["M9", 28.490, 157.240],
  ["M9", 28.490, 161.240],
  ["M9", 28.490, 165.240],
  ["M9", 28.490, 169.240],
  ["M9", 28.490, 173.240],
  ["M9", 22.240, 157.240],
  ["M9", 22.240, 161.240],
  ["M9", 22.240, 165.240],
  ["M9", 22.240, 169.240],
  ["M9", 22.240, 173.240],
  ["M9", 128.490, 157.240],
  ["M9", 128.490, 161.240],
  ["M9", 128.490, 165.240],
  ["M9", 128.490, 169.240],
  ["M9", 128.490, 173.240],
  ["M9", 122.240, 157.240],
  ["M9", 122.240, 161.240],
  ["M9", 122.240, 165.240],
  ["M9", 122.240, 169.240],
  ["M9", 122.240, 173.240],
  ["M9", 228.490, 157.240],
  ["M9", 228.490, 161.240],
  ["M9", 228.490, 165.240],
  ["M9", 228.490, 169.240],
  ["M9", 228.490, 173.240],
  ["M9", 222.240, 157.240],
  ["M9", 222.240, 161.240],
  ["M9", 222.240, 165.240],
  ["M9", 222.240, 169.240],
  ["M9", 222.240, 173.240],
  ["M9", 78.490, 207.240],
  ["M9", 78.490, 211.240],
  ["M9", 78.490, 215.240],
  ["M9", 78.490, 219.240],
  ["M9", 78.490, 223.240],
  ["M9", 72.240, 207.240],
  ["M9", 72.240, 211.240],
  ["M9", 72.240, 215.240],
  ["M9", 72.240, 219.240],
  ["M9", 72.240, 223.240],
  ["M9", 178.490, 207.240],
  ["M9", 178.490, 211.240],
  ["M9", 178.490, 215.240],
  ["M9", 178.490, 219.240],
  ["M9", 178.490, 223.240],
  ["M9", 172.240, 207.240],
  ["M9", 172.240, 211.240],
  ["M9", 172.240, 215.240],
  ["M9", 172.240, 219.240],
  ["M9", 172.240, 223.240],
  ["M9", 28.490, 257.240],
  ["M9", 28.490, 261.240],
  ["M9", 28.490, 265.240],
  ["M9", 28.490, 269.240],
  ["M9", 28.490, 273.240],
  ["M9", 22.240, 257.240],
  ["M9", 22.240, 261.240],
  ["M9", 22.240, 265.240],
  ["M9", 22.240, 269.240],
  ["M9", 22.240, 273.240],
  ["M9", 128.490, 257.240],
  ["M9", 128.490, 261.240],
  ["M9", 128.490, 265.240],
  ["M9", 128.490, 269.240],
  ["M9", 128.490, 273.240],
  ["M9", 122.240, 257.240],
  ["M9", 122.240, 261.240],
  ["M9", 122.240, 265.240],
  ["M9", 122.240, 269.240],
  ["M9", 122.240, 273.240],
  ["M9", 228.490, 257.240],
  ["M9", 228.490, 261.240],
  ["M9", 228.490, 265.240],
  ["M9", 228.490, 269.240],
  ["M9", 228.490, 273.240],
  ["M9", 222.240, 257.240],
  ["M9", 222.240, 261.240],
  ["M9", 222.240, 265.240],
  ["M9", 222.240, 269.240],
  ["M9", 222.240, 273.240],
  ["M9", 78.490, 307.240],
  ["M9", 78.490, 311.240],
  ["M9", 78.490, 315.240],
  ["M9", 78.490, 319.240],
  ["M9", 78.490, 323.240],
  ["M9", 72.240, 307.240],
  ["M9", 72.240, 311.240],
  ["M9", 72.240, 315.240],
  ["M9", 72.240, 319.240],
  ["M9", 72.240, 323.240],
  ["M9", 178.490, 307.240],
  ["M9", 178.490, 311.240],
  ["M9", 178.490, 315.240],
  ["M9", 178.490, 319.240],
  ["M9", 178.490, 323.240],
  ["M9", 172.240, 307.240],
  ["M9", 172.240, 311.240],
  ["M9", 172.240, 315.240],
  ["M9", 172.240, 319.240],
  ["M9", 172.240, 323.240],
]
