000621008493501A
10062100AE4BCE08
10062201078A24FB
200622002FFEBC64
30062200CC110603
000624019910A8E4
100625024E1833E3
3006250174832022
20062601C9FBF5D8
0006270253D05C6D
300627021251BBF9
10062803AD3A5BB7
00062903F7B4E7DA
10062B0496AE810F
30062B038493501A
00062C044EF2290D
00062D05E1DD3E77
20062D02303B94E8
10062E052FFEBC64
30062E049910A8E4
00063006AE4BCE08
2006300320045F8E
00063107078A24FB
200631042E6BD76B
3006310553D05C6D
10063206C9FBF5D8
30063306F7B4E7DA
000634084E1833E3
20063405CC110603
300636074EF2290D
00063709AD3A5BB7
2006370674832022
30063708E1DD3E77
10063907303B94E8
200639071251BBF9
00063A0A96AE810F
30063A09AE4BCE08
30063B0A078A24FB
10063C0820045F8E
00063D0B2FFEBC64
10063D092E6BD76B
20063D088493501A
30063E0B4E1833E3
1006400ACC110603
200640099910A8E4
0006410CC9FBF5D8
3006410CAD3A5BB7
1006430B74832022
2006430A53D05C6D
3006440D96AE810F
1006450C1251BBF9
2006450BF7B4E7DA
3006470E2FFEBC64
0006480D303B94E8
2006480C4EF2290D
1006490D8493501A
2006490DE1DD3E77
00064B0E20045F8E
30064B0FC9FBF5D8
00064C0F2E6BD76B
10064C0E9910A8E4
20064C0EAE4BCE08
20064D0F078A24FB
00064F10CC110603
10064F0F53D05C6D
200650104E1833E3
10065110F7B4E7DA
0006521174832022
30065210303B94E8
20065311AD3A5BB7
000654121251BBF9
100654114EF2290D
10065512E1DD3E77
3006551120045F8E
2006561296AE810F
300656122E6BD76B
000658138493501A
100658138493501A
200659138493501A
300659138493501A
00065A14CD6B48D5
10065A14CD6B48D5
20065B14CD6B48D5
30065B14CD6B48D5
00065D15078A24FB
10065D15078A24FB
20065E15078A24FB
30065E15078A24FB
00066016F7B4E7DA
10066016F7B4E7DA
00066117AE4BCE08
10066117AE4BCE08
20066116F7B4E7DA
30066116F7B4E7DA
20066217AE4BCE08
30066217AE4BCE08
0006641874832022
1006641874832022
2006651874832022
3006651874832022
000666191251BBF9
100666191251BBF9
0006671A40BE50D3
1006671A40BE50D3
200667191251BBF9
300667191251BBF9
2006681A40BE50D3
3006681A40BE50D3
00066F1B303B94E8
10066F1B303B94E8
2006701B303B94E8
3006701B303B94E8
0006711C2FFEBC64
1006711C2FFEBC64
2006721C2FFEBC64
3006721C2FFEBC64
0006741DCC110603
1006741DCC110603
0006751E96AE810F
1006751E96AE810F
2006751DCC110603
3006751DCC110603
0006761F20045F8E
1006761F20045F8E
2006761E96AE810F
3006761E96AE810F
2006771F20045F8E
3006771F20045F8E
FFFFFFFFFFFFFFFF
