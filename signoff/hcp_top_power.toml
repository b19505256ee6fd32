# written by flow/scripts/top_pdn.tcl: 30 VDD and 30 VSS bumps of 16 um on a 40 um pitch per rail
[power]
sources.VDD = [
  ["M9", 4.540, 25.485],
  ["M9", 4.540, 33.485],
  ["M9", 12.540, 25.485],
  ["M9", 12.540, 33.485],
  ["M9", 4.540, 65.485],
  ["M9", 4.540, 73.485],
  ["M9", 12.540, 65.485],
  ["M9", 12.540, 73.485],
  ["M9", 4.540, 105.485],
  ["M9", 4.540, 113.485],
  ["M9", 12.540, 105.485],
  ["M9", 12.540, 113.485],
  ["M9", 4.540, 145.485],
  ["M9", 4.540, 153.485],
  ["M9", 12.540, 145.485],
  ["M9", 12.540, 153.485],
  ["M9", 4.540, 185.485],
  ["M9", 4.540, 193.485],
  ["M9", 12.540, 185.485],
  ["M9", 12.540, 193.485],
  ["M9", 44.540, 25.485],
  ["M9", 44.540, 33.485],
  ["M9", 52.540, 25.485],
  ["M9", 52.540, 33.485],
  ["M9", 44.540, 65.485],
  ["M9", 44.540, 73.485],
  ["M9", 52.540, 65.485],
  ["M9", 52.540, 73.485],
  ["M9", 44.540, 105.485],
  ["M9", 44.540, 113.485],
  ["M9", 52.540, 105.485],
  ["M9", 52.540, 113.485],
  ["M9", 44.540, 145.485],
  ["M9", 44.540, 153.485],
  ["M9", 52.540, 145.485],
  ["M9", 52.540, 153.485],
  ["M9", 44.540, 185.485],
  ["M9", 44.540, 193.485],
  ["M9", 52.540, 185.485],
  ["M9", 52.540, 193.485],
  ["M9", 84.540, 25.485],
  ["M9", 84.540, 33.485],
  ["M9", 92.540, 25.485],
  ["M9", 92.540, 33.485],
  ["M9", 84.540, 65.485],
  ["M9", 84.540, 73.485],
  ["M9", 92.540, 65.485],
  ["M9", 92.540, 73.485],
  ["M9", 84.540, 105.485],
  ["M9", 84.540, 113.485],
  ["M9", 92.540, 105.485],
  ["M9", 92.540, 113.485],
  ["M9", 84.540, 145.485],
  ["M9", 84.540, 153.485],
  ["M9", 92.540, 145.485],
  ["M9", 92.540, 153.485],
  ["M9", 84.540, 185.485],
  ["M9", 84.540, 193.485],
  ["M9", 92.540, 185.485],
  ["M9", 92.540, 193.485],
  ["M9", 124.540, 25.485],
  ["M9", 124.540, 33.485],
  ["M9", 132.540, 25.485],
  ["M9", 132.540, 33.485],
  ["M9", 124.540, 65.485],
  ["M9", 124.540, 73.485],
  ["M9", 132.540, 65.485],
  ["M9", 132.540, 73.485],
  ["M9", 124.540, 105.485],
  ["M9", 124.540, 113.485],
  ["M9", 132.540, 105.485],
  ["M9", 132.540, 113.485],
  ["M9", 124.540, 145.485],
  ["M9", 124.540, 153.485],
  ["M9", 132.540, 145.485],
  ["M9", 132.540, 153.485],
  ["M9", 124.540, 185.485],
  ["M9", 124.540, 193.485],
  ["M9", 132.540, 185.485],
  ["M9", 132.540, 193.485],
  ["M9", 164.540, 25.485],
  ["M9", 164.540, 33.485],
  ["M9", 172.540, 25.485],
  ["M9", 172.540, 33.485],
  ["M9", 164.540, 65.485],
  ["M9", 164.540, 73.485],
  ["M9", 172.540, 65.485],
  ["M9", 172.540, 73.485],
  ["M9", 164.540, 105.485],
  ["M9", 164.540, 113.485],
  ["M9", 172.540, 105.485],
  ["M9", 172.540, 113.485],
  ["M9", 164.540, 145.485],
  ["M9", 164.540, 153.485],
  ["M9", 172.540, 145.485],
  ["M9", 172.540, 153.485],
  ["M9", 164.540, 185.485],
  ["M9", 164.540, 193.485],
  ["M9", 172.540, 185.485],
  ["M9", 172.540, 193.485],
  ["M9", 204.540, 25.485],
  ["M9", 204.540, 33.485],
  ["M9", 212.540, 25.485],
  ["M9", 212.540, 33.485],
  ["M9", 204.540, 65.485],
  ["M9", 204.540, 73.485],
  ["M9", 212.540, 65.485],
  ["M9", 212.540, 73.485],
  ["M9", 204.540, 105.485],
  ["M9", 204.540, 113.485],
  ["M9", 212.540, 105.485],
  ["M9", 212.540, 113.485],
  ["M9", 204.540, 145.485],
  ["M9", 204.540, 153.485],
  ["M9", 212.540, 145.485],
  ["M9", 212.540, 153.485],
  ["M9", 204.540, 185.485],
  ["M9", 204.540, 193.485],
  ["M9", 212.540, 185.485],
  ["M9", 212.540, 193.485],
]
sources.VSS = [
  ["M9", 24.540, 4.836],
  ["M9", 24.540, 13.485],
  ["M9", 32.540, 4.836],
  ["M9", 32.540, 13.485],
  ["M9", 24.540, 45.485],
  ["M9", 24.540, 53.485],
  ["M9", 32.540, 45.485],
  ["M9", 32.540, 53.485],
  ["M9", 24.540, 85.485],
  ["M9", 24.540, 93.485],
  ["M9", 32.540, 85.485],
  ["M9", 32.540, 93.485],
  ["M9", 24.540, 125.485],
  ["M9", 24.540, 133.485],
  ["M9", 32.540, 125.485],
  ["M9", 32.540, 133.485],
  ["M9", 24.540, 165.485],
  ["M9", 24.540, 173.485],
  ["M9", 32.540, 165.485],
  ["M9", 32.540, 173.485],
  ["M9", 24.540, 205.485],
  ["M9", 24.540, 213.485],
  ["M9", 32.540, 205.485],
  ["M9", 32.540, 213.485],
  ["M9", 64.540, 4.836],
  ["M9", 64.540, 13.485],
  ["M9", 72.540, 4.836],
  ["M9", 72.540, 13.485],
  ["M9", 64.540, 45.485],
  ["M9", 64.540, 53.485],
  ["M9", 72.540, 45.485],
  ["M9", 72.540, 53.485],
  ["M9", 64.540, 85.485],
  ["M9", 64.540, 93.485],
  ["M9", 72.540, 85.485],
  ["M9", 72.540, 93.485],
  ["M9", 64.540, 125.485],
  ["M9", 64.540, 133.485],
  ["M9", 72.540, 125.485],
  ["M9", 72.540, 133.485],
  ["M9", 64.540, 165.485],
  ["M9", 64.540, 173.485],
  ["M9", 72.540, 165.485],
  ["M9", 72.540, 173.485],
  ["M9", 64.540, 205.485],
  ["M9", 64.540, 213.485],
  ["M9", 72.540, 205.485],
  ["M9", 72.540, 213.485],
  ["M9", 104.540, 4.836],
  ["M9", 104.540, 13.485],
  ["M9", 112.540, 4.836],
  ["M9", 112.540, 13.485],
  ["M9", 104.540, 45.485],
  ["M9", 104.540, 53.485],
  ["M9", 112.540, 45.485],
  ["M9", 112.540, 53.485],
  ["M9", 104.540, 85.485],
  ["M9", 104.540, 93.485],
  ["M9", 112.540, 85.485],
  ["M9", 112.540, 93.485],
  ["M9", 104.540, 125.485],
  ["M9", 104.540, 133.485],
  ["M9", 112.540, 125.485],
  ["M9", 112.540, 133.485],
  ["M9", 104.540, 165.485],
  ["M9", 104.540, 173.485],
  ["M9", 112.540, 165.485],
  ["M9", 112.540, 173.485],
  ["M9", 104.540, 205.485],
  ["M9", 104.540, 213.485],
  ["M9", 112.540, 205.485],
  ["M9", 112.540, 213.485],
  ["M9", 144.540, 4.836],
  ["M9", 144.540, 13.485],
  ["M9", 152.540, 4.836],
  ["M9", 152.540, 13.485],
  ["M9", 144.540, 45.485],
  ["M9", 144.540, 53.485],
  ["M9", 152.540, 45.485],
  ["M9", 152.540, 53.485],
  ["M9", 144.540, 85.485],
  ["M9", 144.540, 93.485],
  ["M9", 152.540, 85.485],
  ["M9", 152.540, 93.485],
  ["M9", 144.540, 125.485],
  ["M9", 144.540, 133.485],
  ["M9", 152.540, 125.485],
  ["M9", 152.540, 133.485],
  ["M9", 144.540, 165.485],
  ["M9", 144.540, 173.485],
  ["M9", 152.540, 165.485],
  ["M9", 152.540, 173.485],
  ["M9", 144.540, 205.485],
  ["M9", 144.540, 213.485],
  ["M9", 152.540, 205.485],
  ["M9", 152.540, 213.485],
  ["M9", 184.540, 4.836],
  ["M9", 184.540, 13.485],
  ["M9", 192.540, 4.836],
  ["M9", 192.540, 13.485],
  ["M9", 184.540, 45.485],
  ["M9", 184.540, 53.485],
  ["M9", 192.540, 45.485],
  ["M9", 192.540, 53.485],
  ["M9", 184.540, 85.485],
  ["M9", 184.540, 93.485],
  ["M9", 192.540, 85.485],
  ["M9", 192.540, 93.485],
  ["M9", 184.540, 125.485],
  ["M9", 184.540, 133.485],
  ["M9", 192.540, 125.485],
  ["M9", 192.540, 133.485],
  ["M9", 184.540, 165.485],
  ["M9", 184.540, 173.485],
  ["M9", 192.540, 165.485],
  ["M9", 192.540, 173.485],
  ["M9", 184.540, 205.485],
  ["M9", 184.540, 213.485],
  ["M9", 192.540, 205.485],
  ["M9", 192.540, 213.485],
]
