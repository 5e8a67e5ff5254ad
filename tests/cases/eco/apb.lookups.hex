000E430053D05C6D
100E430053D05C6D
000E4401AC341849
100E4401AC341849
200E440053D05C6D
300E440053D05C6D
200E4501AC341849
300E4501AC341849
000E4602095B7D8B
100E4602095B7D8B
000E4703897B86EE
100E4703897B86EE
200E4702095B7D8B
300E4702095B7D8B
200E4803897B86EE
300E4803897B86EE
000E4D04F7B4E7DA
100E4D04F7B4E7DA
200E4E04F7B4E7DA
300E4E04F7B4E7DA
000E5005AC341849
100E5005AC341849
200E5105AC341849
300E5105AC341849
000E52060743C7CC
100E52060743C7CC
200E53060743C7CC
300E53060743C7CC
000E540764DED779
100E540764DED779
200E550764DED779
300E550764DED779
000E5B0853D05C6D
100E5B0853D05C6D
000E5C09AC341849
100E5C09AC341849
200E5C0853D05C6D
300E5C0853D05C6D
200E5D09AC341849
300E5D09AC341849
000E5E0A095B7D8B
100E5E0A095B7D8B
000E5F0B897B86EE
100E5F0B897B86EE
200E5F0A095B7D8B
300E5F0A095B7D8B
200E600B897B86EE
300E600B897B86EE
000E650CF7B4E7DA
100E650CF7B4E7DA
200E660CF7B4E7DA
300E660CF7B4E7DA
000E680DAC341849
100E680DAC341849
200E690DAC341849
300E690DAC341849
000E6A0E0743C7CC
100E6A0E0743C7CC
200E6B0E0743C7CC
300E6B0E0743C7CC
000E6C0F64DED779
100E6C0F64DED779
200E6D0F64DED779
300E6D0F64DED779
100E731053D05C6D
100E7411AC341849
200E741053D05C6D
300E741053D05C6D
200E7511AC341849
300E7511AC341849
100E7612095B7D8B
100E7713897B86EE
200E7712095B7D8B
300E7712095B7D8B
200E7813897B86EE
300E7813897B86EE
100E7D14F7B4E7DA
200E7E14F7B4E7DA
300E7E14F7B4E7DA
100E8015AC341849
200E8115AC341849
300E8115AC341849
100E82160743C7CC
200E83160743C7CC
300E83160743C7CC
100E841764DED779
200E851764DED779
300E851764DED779
200E8C1853D05C6D
300E8C1853D05C6D
200E8D19AC341849
300E8D19AC341849
200E8F1A095B7D8B
300E8F1A095B7D8B
200E901B897B86EE
300E901B897B86EE
200E961CF7B4E7DA
300E961CF7B4E7DA
200E991DAC341849
300E991DAC341849
200E9B1E0743C7CC
300E9B1E0743C7CC
200E9D1F64DED779
300E9D1F64DED779
300EA40053D05C6D
300EA501AC341849
300EA702095B7D8B
300EA803897B86EE
300EAE04F7B4E7DA
300EB105AC341849
300EB3060743C7CC
300EB50764DED779
20186B0053D05C6D
00194210AC341849
10194218AC341849
001DF211AC341849
101F0C19AC341849
20202601AC341849
30214008AC341849
0022581253D05C6D
1023681A53D05C6D
2024790253D05C6D
3025890953D05C6D
00269813AC341849
1027A81BAC341849
2028B903AC341849
3029D30AAC341849
002AEB14AC341849
102AEB1CAC341849
202AEC04AC341849
302AEC0BAC341849
002AF81553D05C6D
102AF81D53D05C6D
202AF90553D05C6D
302AF90C53D05C6D
002AFC16AC341849
102AFC1EAC341849
202AFD06AC341849
302AFD0DAC341849
FFFFFFFFFFFFFFFF
