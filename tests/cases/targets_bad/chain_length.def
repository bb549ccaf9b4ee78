# ==============================================================================
#  chain_length.def  Chain of 401 flops
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hcu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 401 ;
- flop_0 SDFHx1_ASAP7_75t_R ;
- flop_1 SDFHx1_ASAP7_75t_R ;
- flop_2 SDFHx1_ASAP7_75t_R ;
- flop_3 SDFHx1_ASAP7_75t_R ;
- flop_4 SDFHx1_ASAP7_75t_R ;
- flop_5 SDFHx1_ASAP7_75t_R ;
- flop_6 SDFHx1_ASAP7_75t_R ;
- flop_7 SDFHx1_ASAP7_75t_R ;
- flop_8 SDFHx1_ASAP7_75t_R ;
- flop_9 SDFHx1_ASAP7_75t_R ;
- flop_10 SDFHx1_ASAP7_75t_R ;
- flop_11 SDFHx1_ASAP7_75t_R ;
- flop_12 SDFHx1_ASAP7_75t_R ;
- flop_13 SDFHx1_ASAP7_75t_R ;
- flop_14 SDFHx1_ASAP7_75t_R ;
- flop_15 SDFHx1_ASAP7_75t_R ;
- flop_16 SDFHx1_ASAP7_75t_R ;
- flop_17 SDFHx1_ASAP7_75t_R ;
- flop_18 SDFHx1_ASAP7_75t_R ;
- flop_19 SDFHx1_ASAP7_75t_R ;
- flop_20 SDFHx1_ASAP7_75t_R ;
- flop_21 SDFHx1_ASAP7_75t_R ;
- flop_22 SDFHx1_ASAP7_75t_R ;
- flop_23 SDFHx1_ASAP7_75t_R ;
- flop_24 SDFHx1_ASAP7_75t_R ;
- flop_25 SDFHx1_ASAP7_75t_R ;
- flop_26 SDFHx1_ASAP7_75t_R ;
- flop_27 SDFHx1_ASAP7_75t_R ;
- flop_28 SDFHx1_ASAP7_75t_R ;
- flop_29 SDFHx1_ASAP7_75t_R ;
- flop_30 SDFHx1_ASAP7_75t_R ;
- flop_31 SDFHx1_ASAP7_75t_R ;
- flop_32 SDFHx1_ASAP7_75t_R ;
- flop_33 SDFHx1_ASAP7_75t_R ;
- flop_34 SDFHx1_ASAP7_75t_R ;
- flop_35 SDFHx1_ASAP7_75t_R ;
- flop_36 SDFHx1_ASAP7_75t_R ;
- flop_37 SDFHx1_ASAP7_75t_R ;
- flop_38 SDFHx1_ASAP7_75t_R ;
- flop_39 SDFHx1_ASAP7_75t_R ;
- flop_40 SDFHx1_ASAP7_75t_R ;
- flop_41 SDFHx1_ASAP7_75t_R ;
- flop_42 SDFHx1_ASAP7_75t_R ;
- flop_43 SDFHx1_ASAP7_75t_R ;
- flop_44 SDFHx1_ASAP7_75t_R ;
- flop_45 SDFHx1_ASAP7_75t_R ;
- flop_46 SDFHx1_ASAP7_75t_R ;
- flop_47 SDFHx1_ASAP7_75t_R ;
- flop_48 SDFHx1_ASAP7_75t_R ;
- flop_49 SDFHx1_ASAP7_75t_R ;
- flop_50 SDFHx1_ASAP7_75t_R ;
- flop_51 SDFHx1_ASAP7_75t_R ;
- flop_52 SDFHx1_ASAP7_75t_R ;
- flop_53 SDFHx1_ASAP7_75t_R ;
- flop_54 SDFHx1_ASAP7_75t_R ;
- flop_55 SDFHx1_ASAP7_75t_R ;
- flop_56 SDFHx1_ASAP7_75t_R ;
- flop_57 SDFHx1_ASAP7_75t_R ;
- flop_58 SDFHx1_ASAP7_75t_R ;
- flop_59 SDFHx1_ASAP7_75t_R ;
- flop_60 SDFHx1_ASAP7_75t_R ;
- flop_61 SDFHx1_ASAP7_75t_R ;
- flop_62 SDFHx1_ASAP7_75t_R ;
- flop_63 SDFHx1_ASAP7_75t_R ;
- flop_64 SDFHx1_ASAP7_75t_R ;
- flop_65 SDFHx1_ASAP7_75t_R ;
- flop_66 SDFHx1_ASAP7_75t_R ;
- flop_67 SDFHx1_ASAP7_75t_R ;
- flop_68 SDFHx1_ASAP7_75t_R ;
- flop_69 SDFHx1_ASAP7_75t_R ;
- flop_70 SDFHx1_ASAP7_75t_R ;
- flop_71 SDFHx1_ASAP7_75t_R ;
- flop_72 SDFHx1_ASAP7_75t_R ;
- flop_73 SDFHx1_ASAP7_75t_R ;
- flop_74 SDFHx1_ASAP7_75t_R ;
- flop_75 SDFHx1_ASAP7_75t_R ;
- flop_76 SDFHx1_ASAP7_75t_R ;
- flop_77 SDFHx1_ASAP7_75t_R ;
- flop_78 SDFHx1_ASAP7_75t_R ;
- flop_79 SDFHx1_ASAP7_75t_R ;
- flop_80 SDFHx1_ASAP7_75t_R ;
- flop_81 SDFHx1_ASAP7_75t_R ;
- flop_82 SDFHx1_ASAP7_75t_R ;
- flop_83 SDFHx1_ASAP7_75t_R ;
- flop_84 SDFHx1_ASAP7_75t_R ;
- flop_85 SDFHx1_ASAP7_75t_R ;
- flop_86 SDFHx1_ASAP7_75t_R ;
- flop_87 SDFHx1_ASAP7_75t_R ;
- flop_88 SDFHx1_ASAP7_75t_R ;
- flop_89 SDFHx1_ASAP7_75t_R ;
- flop_90 SDFHx1_ASAP7_75t_R ;
- flop_91 SDFHx1_ASAP7_75t_R ;
- flop_92 SDFHx1_ASAP7_75t_R ;
- flop_93 SDFHx1_ASAP7_75t_R ;
- flop_94 SDFHx1_ASAP7_75t_R ;
- flop_95 SDFHx1_ASAP7_75t_R ;
- flop_96 SDFHx1_ASAP7_75t_R ;
- flop_97 SDFHx1_ASAP7_75t_R ;
- flop_98 SDFHx1_ASAP7_75t_R ;
- flop_99 SDFHx1_ASAP7_75t_R ;
- flop_100 SDFHx1_ASAP7_75t_R ;
- flop_101 SDFHx1_ASAP7_75t_R ;
- flop_102 SDFHx1_ASAP7_75t_R ;
- flop_103 SDFHx1_ASAP7_75t_R ;
- flop_104 SDFHx1_ASAP7_75t_R ;
- flop_105 SDFHx1_ASAP7_75t_R ;
- flop_106 SDFHx1_ASAP7_75t_R ;
- flop_107 SDFHx1_ASAP7_75t_R ;
- flop_108 SDFHx1_ASAP7_75t_R ;
- flop_109 SDFHx1_ASAP7_75t_R ;
- flop_110 SDFHx1_ASAP7_75t_R ;
- flop_111 SDFHx1_ASAP7_75t_R ;
- flop_112 SDFHx1_ASAP7_75t_R ;
- flop_113 SDFHx1_ASAP7_75t_R ;
- flop_114 SDFHx1_ASAP7_75t_R ;
- flop_115 SDFHx1_ASAP7_75t_R ;
- flop_116 SDFHx1_ASAP7_75t_R ;
- flop_117 SDFHx1_ASAP7_75t_R ;
- flop_118 SDFHx1_ASAP7_75t_R ;
- flop_119 SDFHx1_ASAP7_75t_R ;
- flop_120 SDFHx1_ASAP7_75t_R ;
- flop_121 SDFHx1_ASAP7_75t_R ;
- flop_122 SDFHx1_ASAP7_75t_R ;
- flop_123 SDFHx1_ASAP7_75t_R ;
- flop_124 SDFHx1_ASAP7_75t_R ;
- flop_125 SDFHx1_ASAP7_75t_R ;
- flop_126 SDFHx1_ASAP7_75t_R ;
- flop_127 SDFHx1_ASAP7_75t_R ;
- flop_128 SDFHx1_ASAP7_75t_R ;
- flop_129 SDFHx1_ASAP7_75t_R ;
- flop_130 SDFHx1_ASAP7_75t_R ;
- flop_131 SDFHx1_ASAP7_75t_R ;
- flop_132 SDFHx1_ASAP7_75t_R ;
- flop_133 SDFHx1_ASAP7_75t_R ;
- flop_134 SDFHx1_ASAP7_75t_R ;
- flop_135 SDFHx1_ASAP7_75t_R ;
- flop_136 SDFHx1_ASAP7_75t_R ;
- flop_137 SDFHx1_ASAP7_75t_R ;
- flop_138 SDFHx1_ASAP7_75t_R ;
- flop_139 SDFHx1_ASAP7_75t_R ;
- flop_140 SDFHx1_ASAP7_75t_R ;
- flop_141 SDFHx1_ASAP7_75t_R ;
- flop_142 SDFHx1_ASAP7_75t_R ;
- flop_143 SDFHx1_ASAP7_75t_R ;
- flop_144 SDFHx1_ASAP7_75t_R ;
- flop_145 SDFHx1_ASAP7_75t_R ;
- flop_146 SDFHx1_ASAP7_75t_R ;
- flop_147 SDFHx1_ASAP7_75t_R ;
- flop_148 SDFHx1_ASAP7_75t_R ;
- flop_149 SDFHx1_ASAP7_75t_R ;
- flop_150 SDFHx1_ASAP7_75t_R ;
- flop_151 SDFHx1_ASAP7_75t_R ;
- flop_152 SDFHx1_ASAP7_75t_R ;
- flop_153 SDFHx1_ASAP7_75t_R ;
- flop_154 SDFHx1_ASAP7_75t_R ;
- flop_155 SDFHx1_ASAP7_75t_R ;
- flop_156 SDFHx1_ASAP7_75t_R ;
- flop_157 SDFHx1_ASAP7_75t_R ;
- flop_158 SDFHx1_ASAP7_75t_R ;
- flop_159 SDFHx1_ASAP7_75t_R ;
- flop_160 SDFHx1_ASAP7_75t_R ;
- flop_161 SDFHx1_ASAP7_75t_R ;
- flop_162 SDFHx1_ASAP7_75t_R ;
- flop_163 SDFHx1_ASAP7_75t_R ;
- flop_164 SDFHx1_ASAP7_75t_R ;
- flop_165 SDFHx1_ASAP7_75t_R ;
- flop_166 SDFHx1_ASAP7_75t_R ;
- flop_167 SDFHx1_ASAP7_75t_R ;
- flop_168 SDFHx1_ASAP7_75t_R ;
- flop_169 SDFHx1_ASAP7_75t_R ;
- flop_170 SDFHx1_ASAP7_75t_R ;
- flop_171 SDFHx1_ASAP7_75t_R ;
- flop_172 SDFHx1_ASAP7_75t_R ;
- flop_173 SDFHx1_ASAP7_75t_R ;
- flop_174 SDFHx1_ASAP7_75t_R ;
- flop_175 SDFHx1_ASAP7_75t_R ;
- flop_176 SDFHx1_ASAP7_75t_R ;
- flop_177 SDFHx1_ASAP7_75t_R ;
- flop_178 SDFHx1_ASAP7_75t_R ;
- flop_179 SDFHx1_ASAP7_75t_R ;
- flop_180 SDFHx1_ASAP7_75t_R ;
- flop_181 SDFHx1_ASAP7_75t_R ;
- flop_182 SDFHx1_ASAP7_75t_R ;
- flop_183 SDFHx1_ASAP7_75t_R ;
- flop_184 SDFHx1_ASAP7_75t_R ;
- flop_185 SDFHx1_ASAP7_75t_R ;
- flop_186 SDFHx1_ASAP7_75t_R ;
- flop_187 SDFHx1_ASAP7_75t_R ;
- flop_188 SDFHx1_ASAP7_75t_R ;
- flop_189 SDFHx1_ASAP7_75t_R ;
- flop_190 SDFHx1_ASAP7_75t_R ;
- flop_191 SDFHx1_ASAP7_75t_R ;
- flop_192 SDFHx1_ASAP7_75t_R ;
- flop_193 SDFHx1_ASAP7_75t_R ;
- flop_194 SDFHx1_ASAP7_75t_R ;
- flop_195 SDFHx1_ASAP7_75t_R ;
- flop_196 SDFHx1_ASAP7_75t_R ;
- flop_197 SDFHx1_ASAP7_75t_R ;
- flop_198 SDFHx1_ASAP7_75t_R ;
- flop_199 SDFHx1_ASAP7_75t_R ;
- flop_200 SDFHx1_ASAP7_75t_R ;
- flop_201 SDFHx1_ASAP7_75t_R ;
- flop_202 SDFHx1_ASAP7_75t_R ;
- flop_203 SDFHx1_ASAP7_75t_R ;
- flop_204 SDFHx1_ASAP7_75t_R ;
- flop_205 SDFHx1_ASAP7_75t_R ;
- flop_206 SDFHx1_ASAP7_75t_R ;
- flop_207 SDFHx1_ASAP7_75t_R ;
- flop_208 SDFHx1_ASAP7_75t_R ;
- flop_209 SDFHx1_ASAP7_75t_R ;
- flop_210 SDFHx1_ASAP7_75t_R ;
- flop_211 SDFHx1_ASAP7_75t_R ;
- flop_212 SDFHx1_ASAP7_75t_R ;
- flop_213 SDFHx1_ASAP7_75t_R ;
- flop_214 SDFHx1_ASAP7_75t_R ;
- flop_215 SDFHx1_ASAP7_75t_R ;
- flop_216 SDFHx1_ASAP7_75t_R ;
- flop_217 SDFHx1_ASAP7_75t_R ;
- flop_218 SDFHx1_ASAP7_75t_R ;
- flop_219 SDFHx1_ASAP7_75t_R ;
- flop_220 SDFHx1_ASAP7_75t_R ;
- flop_221 SDFHx1_ASAP7_75t_R ;
- flop_222 SDFHx1_ASAP7_75t_R ;
- flop_223 SDFHx1_ASAP7_75t_R ;
- flop_224 SDFHx1_ASAP7_75t_R ;
- flop_225 SDFHx1_ASAP7_75t_R ;
- flop_226 SDFHx1_ASAP7_75t_R ;
- flop_227 SDFHx1_ASAP7_75t_R ;
- flop_228 SDFHx1_ASAP7_75t_R ;
- flop_229 SDFHx1_ASAP7_75t_R ;
- flop_230 SDFHx1_ASAP7_75t_R ;
- flop_231 SDFHx1_ASAP7_75t_R ;
- flop_232 SDFHx1_ASAP7_75t_R ;
- flop_233 SDFHx1_ASAP7_75t_R ;
- flop_234 SDFHx1_ASAP7_75t_R ;
- flop_235 SDFHx1_ASAP7_75t_R ;
- flop_236 SDFHx1_ASAP7_75t_R ;
- flop_237 SDFHx1_ASAP7_75t_R ;
- flop_238 SDFHx1_ASAP7_75t_R ;
- flop_239 SDFHx1_ASAP7_75t_R ;
- flop_240 SDFHx1_ASAP7_75t_R ;
- flop_241 SDFHx1_ASAP7_75t_R ;
- flop_242 SDFHx1_ASAP7_75t_R ;
- flop_243 SDFHx1_ASAP7_75t_R ;
- flop_244 SDFHx1_ASAP7_75t_R ;
- flop_245 SDFHx1_ASAP7_75t_R ;
- flop_246 SDFHx1_ASAP7_75t_R ;
- flop_247 SDFHx1_ASAP7_75t_R ;
- flop_248 SDFHx1_ASAP7_75t_R ;
- flop_249 SDFHx1_ASAP7_75t_R ;
- flop_250 SDFHx1_ASAP7_75t_R ;
- flop_251 SDFHx1_ASAP7_75t_R ;
- flop_252 SDFHx1_ASAP7_75t_R ;
- flop_253 SDFHx1_ASAP7_75t_R ;
- flop_254 SDFHx1_ASAP7_75t_R ;
- flop_255 SDFHx1_ASAP7_75t_R ;
- flop_256 SDFHx1_ASAP7_75t_R ;
- flop_257 SDFHx1_ASAP7_75t_R ;
- flop_258 SDFHx1_ASAP7_75t_R ;
- flop_259 SDFHx1_ASAP7_75t_R ;
- flop_260 SDFHx1_ASAP7_75t_R ;
- flop_261 SDFHx1_ASAP7_75t_R ;
- flop_262 SDFHx1_ASAP7_75t_R ;
- flop_263 SDFHx1_ASAP7_75t_R ;
- flop_264 SDFHx1_ASAP7_75t_R ;
- flop_265 SDFHx1_ASAP7_75t_R ;
- flop_266 SDFHx1_ASAP7_75t_R ;
- flop_267 SDFHx1_ASAP7_75t_R ;
- flop_268 SDFHx1_ASAP7_75t_R ;
- flop_269 SDFHx1_ASAP7_75t_R ;
- flop_270 SDFHx1_ASAP7_75t_R ;
- flop_271 SDFHx1_ASAP7_75t_R ;
- flop_272 SDFHx1_ASAP7_75t_R ;
- flop_273 SDFHx1_ASAP7_75t_R ;
- flop_274 SDFHx1_ASAP7_75t_R ;
- flop_275 SDFHx1_ASAP7_75t_R ;
- flop_276 SDFHx1_ASAP7_75t_R ;
- flop_277 SDFHx1_ASAP7_75t_R ;
- flop_278 SDFHx1_ASAP7_75t_R ;
- flop_279 SDFHx1_ASAP7_75t_R ;
- flop_280 SDFHx1_ASAP7_75t_R ;
- flop_281 SDFHx1_ASAP7_75t_R ;
- flop_282 SDFHx1_ASAP7_75t_R ;
- flop_283 SDFHx1_ASAP7_75t_R ;
- flop_284 SDFHx1_ASAP7_75t_R ;
- flop_285 SDFHx1_ASAP7_75t_R ;
- flop_286 SDFHx1_ASAP7_75t_R ;
- flop_287 SDFHx1_ASAP7_75t_R ;
- flop_288 SDFHx1_ASAP7_75t_R ;
- flop_289 SDFHx1_ASAP7_75t_R ;
- flop_290 SDFHx1_ASAP7_75t_R ;
- flop_291 SDFHx1_ASAP7_75t_R ;
- flop_292 SDFHx1_ASAP7_75t_R ;
- flop_293 SDFHx1_ASAP7_75t_R ;
- flop_294 SDFHx1_ASAP7_75t_R ;
- flop_295 SDFHx1_ASAP7_75t_R ;
- flop_296 SDFHx1_ASAP7_75t_R ;
- flop_297 SDFHx1_ASAP7_75t_R ;
- flop_298 SDFHx1_ASAP7_75t_R ;
- flop_299 SDFHx1_ASAP7_75t_R ;
- flop_300 SDFHx1_ASAP7_75t_R ;
- flop_301 SDFHx1_ASAP7_75t_R ;
- flop_302 SDFHx1_ASAP7_75t_R ;
- flop_303 SDFHx1_ASAP7_75t_R ;
- flop_304 SDFHx1_ASAP7_75t_R ;
- flop_305 SDFHx1_ASAP7_75t_R ;
- flop_306 SDFHx1_ASAP7_75t_R ;
- flop_307 SDFHx1_ASAP7_75t_R ;
- flop_308 SDFHx1_ASAP7_75t_R ;
- flop_309 SDFHx1_ASAP7_75t_R ;
- flop_310 SDFHx1_ASAP7_75t_R ;
- flop_311 SDFHx1_ASAP7_75t_R ;
- flop_312 SDFHx1_ASAP7_75t_R ;
- flop_313 SDFHx1_ASAP7_75t_R ;
- flop_314 SDFHx1_ASAP7_75t_R ;
- flop_315 SDFHx1_ASAP7_75t_R ;
- flop_316 SDFHx1_ASAP7_75t_R ;
- flop_317 SDFHx1_ASAP7_75t_R ;
- flop_318 SDFHx1_ASAP7_75t_R ;
- flop_319 SDFHx1_ASAP7_75t_R ;
- flop_320 SDFHx1_ASAP7_75t_R ;
- flop_321 SDFHx1_ASAP7_75t_R ;
- flop_322 SDFHx1_ASAP7_75t_R ;
- flop_323 SDFHx1_ASAP7_75t_R ;
- flop_324 SDFHx1_ASAP7_75t_R ;
- flop_325 SDFHx1_ASAP7_75t_R ;
- flop_326 SDFHx1_ASAP7_75t_R ;
- flop_327 SDFHx1_ASAP7_75t_R ;
- flop_328 SDFHx1_ASAP7_75t_R ;
- flop_329 SDFHx1_ASAP7_75t_R ;
- flop_330 SDFHx1_ASAP7_75t_R ;
- flop_331 SDFHx1_ASAP7_75t_R ;
- flop_332 SDFHx1_ASAP7_75t_R ;
- flop_333 SDFHx1_ASAP7_75t_R ;
- flop_334 SDFHx1_ASAP7_75t_R ;
- flop_335 SDFHx1_ASAP7_75t_R ;
- flop_336 SDFHx1_ASAP7_75t_R ;
- flop_337 SDFHx1_ASAP7_75t_R ;
- flop_338 SDFHx1_ASAP7_75t_R ;
- flop_339 SDFHx1_ASAP7_75t_R ;
- flop_340 SDFHx1_ASAP7_75t_R ;
- flop_341 SDFHx1_ASAP7_75t_R ;
- flop_342 SDFHx1_ASAP7_75t_R ;
- flop_343 SDFHx1_ASAP7_75t_R ;
- flop_344 SDFHx1_ASAP7_75t_R ;
- flop_345 SDFHx1_ASAP7_75t_R ;
- flop_346 SDFHx1_ASAP7_75t_R ;
- flop_347 SDFHx1_ASAP7_75t_R ;
- flop_348 SDFHx1_ASAP7_75t_R ;
- flop_349 SDFHx1_ASAP7_75t_R ;
- flop_350 SDFHx1_ASAP7_75t_R ;
- flop_351 SDFHx1_ASAP7_75t_R ;
- flop_352 SDFHx1_ASAP7_75t_R ;
- flop_353 SDFHx1_ASAP7_75t_R ;
- flop_354 SDFHx1_ASAP7_75t_R ;
- flop_355 SDFHx1_ASAP7_75t_R ;
- flop_356 SDFHx1_ASAP7_75t_R ;
- flop_357 SDFHx1_ASAP7_75t_R ;
- flop_358 SDFHx1_ASAP7_75t_R ;
- flop_359 SDFHx1_ASAP7_75t_R ;
- flop_360 SDFHx1_ASAP7_75t_R ;
- flop_361 SDFHx1_ASAP7_75t_R ;
- flop_362 SDFHx1_ASAP7_75t_R ;
- flop_363 SDFHx1_ASAP7_75t_R ;
- flop_364 SDFHx1_ASAP7_75t_R ;
- flop_365 SDFHx1_ASAP7_75t_R ;
- flop_366 SDFHx1_ASAP7_75t_R ;
- flop_367 SDFHx1_ASAP7_75t_R ;
- flop_368 SDFHx1_ASAP7_75t_R ;
- flop_369 SDFHx1_ASAP7_75t_R ;
- flop_370 SDFHx1_ASAP7_75t_R ;
- flop_371 SDFHx1_ASAP7_75t_R ;
- flop_372 SDFHx1_ASAP7_75t_R ;
- flop_373 SDFHx1_ASAP7_75t_R ;
- flop_374 SDFHx1_ASAP7_75t_R ;
- flop_375 SDFHx1_ASAP7_75t_R ;
- flop_376 SDFHx1_ASAP7_75t_R ;
- flop_377 SDFHx1_ASAP7_75t_R ;
- flop_378 SDFHx1_ASAP7_75t_R ;
- flop_379 SDFHx1_ASAP7_75t_R ;
- flop_380 SDFHx1_ASAP7_75t_R ;
- flop_381 SDFHx1_ASAP7_75t_R ;
- flop_382 SDFHx1_ASAP7_75t_R ;
- flop_383 SDFHx1_ASAP7_75t_R ;
- flop_384 SDFHx1_ASAP7_75t_R ;
- flop_385 SDFHx1_ASAP7_75t_R ;
- flop_386 SDFHx1_ASAP7_75t_R ;
- flop_387 SDFHx1_ASAP7_75t_R ;
- flop_388 SDFHx1_ASAP7_75t_R ;
- flop_389 SDFHx1_ASAP7_75t_R ;
- flop_390 SDFHx1_ASAP7_75t_R ;
- flop_391 SDFHx1_ASAP7_75t_R ;
- flop_392 SDFHx1_ASAP7_75t_R ;
- flop_393 SDFHx1_ASAP7_75t_R ;
- flop_394 SDFHx1_ASAP7_75t_R ;
- flop_395 SDFHx1_ASAP7_75t_R ;
- flop_396 SDFHx1_ASAP7_75t_R ;
- flop_397 SDFHx1_ASAP7_75t_R ;
- flop_398 SDFHx1_ASAP7_75t_R ;
- flop_399 SDFHx1_ASAP7_75t_R ;
- flop_400 SDFHx1_ASAP7_75t_R ;
END COMPONENTS

PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 402 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
- scan_0 ( flop_0 QN ) ( flop_1 SI ) ;
- scan_1 ( flop_1 QN ) ( flop_2 SI ) ;
- scan_2 ( flop_2 QN ) ( flop_3 SI ) ;
- scan_3 ( flop_3 QN ) ( flop_4 SI ) ;
- scan_4 ( flop_4 QN ) ( flop_5 SI ) ;
- scan_5 ( flop_5 QN ) ( flop_6 SI ) ;
- scan_6 ( flop_6 QN ) ( flop_7 SI ) ;
- scan_7 ( flop_7 QN ) ( flop_8 SI ) ;
- scan_8 ( flop_8 QN ) ( flop_9 SI ) ;
- scan_9 ( flop_9 QN ) ( flop_10 SI ) ;
- scan_10 ( flop_10 QN ) ( flop_11 SI ) ;
- scan_11 ( flop_11 QN ) ( flop_12 SI ) ;
- scan_12 ( flop_12 QN ) ( flop_13 SI ) ;
- scan_13 ( flop_13 QN ) ( flop_14 SI ) ;
- scan_14 ( flop_14 QN ) ( flop_15 SI ) ;
- scan_15 ( flop_15 QN ) ( flop_16 SI ) ;
- scan_16 ( flop_16 QN ) ( flop_17 SI ) ;
- scan_17 ( flop_17 QN ) ( flop_18 SI ) ;
- scan_18 ( flop_18 QN ) ( flop_19 SI ) ;
- scan_19 ( flop_19 QN ) ( flop_20 SI ) ;
- scan_20 ( flop_20 QN ) ( flop_21 SI ) ;
- scan_21 ( flop_21 QN ) ( flop_22 SI ) ;
- scan_22 ( flop_22 QN ) ( flop_23 SI ) ;
- scan_23 ( flop_23 QN ) ( flop_24 SI ) ;
- scan_24 ( flop_24 QN ) ( flop_25 SI ) ;
- scan_25 ( flop_25 QN ) ( flop_26 SI ) ;
- scan_26 ( flop_26 QN ) ( flop_27 SI ) ;
- scan_27 ( flop_27 QN ) ( flop_28 SI ) ;
- scan_28 ( flop_28 QN ) ( flop_29 SI ) ;
- scan_29 ( flop_29 QN ) ( flop_30 SI ) ;
- scan_30 ( flop_30 QN ) ( flop_31 SI ) ;
- scan_31 ( flop_31 QN ) ( flop_32 SI ) ;
- scan_32 ( flop_32 QN ) ( flop_33 SI ) ;
- scan_33 ( flop_33 QN ) ( flop_34 SI ) ;
- scan_34 ( flop_34 QN ) ( flop_35 SI ) ;
- scan_35 ( flop_35 QN ) ( flop_36 SI ) ;
- scan_36 ( flop_36 QN ) ( flop_37 SI ) ;
- scan_37 ( flop_37 QN ) ( flop_38 SI ) ;
- scan_38 ( flop_38 QN ) ( flop_39 SI ) ;
- scan_39 ( flop_39 QN ) ( flop_40 SI ) ;
- scan_40 ( flop_40 QN ) ( flop_41 SI ) ;
- scan_41 ( flop_41 QN ) ( flop_42 SI ) ;
- scan_42 ( flop_42 QN ) ( flop_43 SI ) ;
- scan_43 ( flop_43 QN ) ( flop_44 SI ) ;
- scan_44 ( flop_44 QN ) ( flop_45 SI ) ;
- scan_45 ( flop_45 QN ) ( flop_46 SI ) ;
- scan_46 ( flop_46 QN ) ( flop_47 SI ) ;
- scan_47 ( flop_47 QN ) ( flop_48 SI ) ;
- scan_48 ( flop_48 QN ) ( flop_49 SI ) ;
- scan_49 ( flop_49 QN ) ( flop_50 SI ) ;
- scan_50 ( flop_50 QN ) ( flop_51 SI ) ;
- scan_51 ( flop_51 QN ) ( flop_52 SI ) ;
- scan_52 ( flop_52 QN ) ( flop_53 SI ) ;
- scan_53 ( flop_53 QN ) ( flop_54 SI ) ;
- scan_54 ( flop_54 QN ) ( flop_55 SI ) ;
- scan_55 ( flop_55 QN ) ( flop_56 SI ) ;
- scan_56 ( flop_56 QN ) ( flop_57 SI ) ;
- scan_57 ( flop_57 QN ) ( flop_58 SI ) ;
- scan_58 ( flop_58 QN ) ( flop_59 SI ) ;
- scan_59 ( flop_59 QN ) ( flop_60 SI ) ;
- scan_60 ( flop_60 QN ) ( flop_61 SI ) ;
- scan_61 ( flop_61 QN ) ( flop_62 SI ) ;
- scan_62 ( flop_62 QN ) ( flop_63 SI ) ;
- scan_63 ( flop_63 QN ) ( flop_64 SI ) ;
- scan_64 ( flop_64 QN ) ( flop_65 SI ) ;
- scan_65 ( flop_65 QN ) ( flop_66 SI ) ;
- scan_66 ( flop_66 QN ) ( flop_67 SI ) ;
- scan_67 ( flop_67 QN ) ( flop_68 SI ) ;
- scan_68 ( flop_68 QN ) ( flop_69 SI ) ;
- scan_69 ( flop_69 QN ) ( flop_70 SI ) ;
- scan_70 ( flop_70 QN ) ( flop_71 SI ) ;
- scan_71 ( flop_71 QN ) ( flop_72 SI ) ;
- scan_72 ( flop_72 QN ) ( flop_73 SI ) ;
- scan_73 ( flop_73 QN ) ( flop_74 SI ) ;
- scan_74 ( flop_74 QN ) ( flop_75 SI ) ;
- scan_75 ( flop_75 QN ) ( flop_76 SI ) ;
- scan_76 ( flop_76 QN ) ( flop_77 SI ) ;
- scan_77 ( flop_77 QN ) ( flop_78 SI ) ;
- scan_78 ( flop_78 QN ) ( flop_79 SI ) ;
- scan_79 ( flop_79 QN ) ( flop_80 SI ) ;
- scan_80 ( flop_80 QN ) ( flop_81 SI ) ;
- scan_81 ( flop_81 QN ) ( flop_82 SI ) ;
- scan_82 ( flop_82 QN ) ( flop_83 SI ) ;
- scan_83 ( flop_83 QN ) ( flop_84 SI ) ;
- scan_84 ( flop_84 QN ) ( flop_85 SI ) ;
- scan_85 ( flop_85 QN ) ( flop_86 SI ) ;
- scan_86 ( flop_86 QN ) ( flop_87 SI ) ;
- scan_87 ( flop_87 QN ) ( flop_88 SI ) ;
- scan_88 ( flop_88 QN ) ( flop_89 SI ) ;
- scan_89 ( flop_89 QN ) ( flop_90 SI ) ;
- scan_90 ( flop_90 QN ) ( flop_91 SI ) ;
- scan_91 ( flop_91 QN ) ( flop_92 SI ) ;
- scan_92 ( flop_92 QN ) ( flop_93 SI ) ;
- scan_93 ( flop_93 QN ) ( flop_94 SI ) ;
- scan_94 ( flop_94 QN ) ( flop_95 SI ) ;
- scan_95 ( flop_95 QN ) ( flop_96 SI ) ;
- scan_96 ( flop_96 QN ) ( flop_97 SI ) ;
- scan_97 ( flop_97 QN ) ( flop_98 SI ) ;
- scan_98 ( flop_98 QN ) ( flop_99 SI ) ;
- scan_99 ( flop_99 QN ) ( flop_100 SI ) ;
- scan_100 ( flop_100 QN ) ( flop_101 SI ) ;
- scan_101 ( flop_101 QN ) ( flop_102 SI ) ;
- scan_102 ( flop_102 QN ) ( flop_103 SI ) ;
- scan_103 ( flop_103 QN ) ( flop_104 SI ) ;
- scan_104 ( flop_104 QN ) ( flop_105 SI ) ;
- scan_105 ( flop_105 QN ) ( flop_106 SI ) ;
- scan_106 ( flop_106 QN ) ( flop_107 SI ) ;
- scan_107 ( flop_107 QN ) ( flop_108 SI ) ;
- scan_108 ( flop_108 QN ) ( flop_109 SI ) ;
- scan_109 ( flop_109 QN ) ( flop_110 SI ) ;
- scan_110 ( flop_110 QN ) ( flop_111 SI ) ;
- scan_111 ( flop_111 QN ) ( flop_112 SI ) ;
- scan_112 ( flop_112 QN ) ( flop_113 SI ) ;
- scan_113 ( flop_113 QN ) ( flop_114 SI ) ;
- scan_114 ( flop_114 QN ) ( flop_115 SI ) ;
- scan_115 ( flop_115 QN ) ( flop_116 SI ) ;
- scan_116 ( flop_116 QN ) ( flop_117 SI ) ;
- scan_117 ( flop_117 QN ) ( flop_118 SI ) ;
- scan_118 ( flop_118 QN ) ( flop_119 SI ) ;
- scan_119 ( flop_119 QN ) ( flop_120 SI ) ;
- scan_120 ( flop_120 QN ) ( flop_121 SI ) ;
- scan_121 ( flop_121 QN ) ( flop_122 SI ) ;
- scan_122 ( flop_122 QN ) ( flop_123 SI ) ;
- scan_123 ( flop_123 QN ) ( flop_124 SI ) ;
- scan_124 ( flop_124 QN ) ( flop_125 SI ) ;
- scan_125 ( flop_125 QN ) ( flop_126 SI ) ;
- scan_126 ( flop_126 QN ) ( flop_127 SI ) ;
- scan_127 ( flop_127 QN ) ( flop_128 SI ) ;
- scan_128 ( flop_128 QN ) ( flop_129 SI ) ;
- scan_129 ( flop_129 QN ) ( flop_130 SI ) ;
- scan_130 ( flop_130 QN ) ( flop_131 SI ) ;
- scan_131 ( flop_131 QN ) ( flop_132 SI ) ;
- scan_132 ( flop_132 QN ) ( flop_133 SI ) ;
- scan_133 ( flop_133 QN ) ( flop_134 SI ) ;
- scan_134 ( flop_134 QN ) ( flop_135 SI ) ;
- scan_135 ( flop_135 QN ) ( flop_136 SI ) ;
- scan_136 ( flop_136 QN ) ( flop_137 SI ) ;
- scan_137 ( flop_137 QN ) ( flop_138 SI ) ;
- scan_138 ( flop_138 QN ) ( flop_139 SI ) ;
- scan_139 ( flop_139 QN ) ( flop_140 SI ) ;
- scan_140 ( flop_140 QN ) ( flop_141 SI ) ;
- scan_141 ( flop_141 QN ) ( flop_142 SI ) ;
- scan_142 ( flop_142 QN ) ( flop_143 SI ) ;
- scan_143 ( flop_143 QN ) ( flop_144 SI ) ;
- scan_144 ( flop_144 QN ) ( flop_145 SI ) ;
- scan_145 ( flop_145 QN ) ( flop_146 SI ) ;
- scan_146 ( flop_146 QN ) ( flop_147 SI ) ;
- scan_147 ( flop_147 QN ) ( flop_148 SI ) ;
- scan_148 ( flop_148 QN ) ( flop_149 SI ) ;
- scan_149 ( flop_149 QN ) ( flop_150 SI ) ;
- scan_150 ( flop_150 QN ) ( flop_151 SI ) ;
- scan_151 ( flop_151 QN ) ( flop_152 SI ) ;
- scan_152 ( flop_152 QN ) ( flop_153 SI ) ;
- scan_153 ( flop_153 QN ) ( flop_154 SI ) ;
- scan_154 ( flop_154 QN ) ( flop_155 SI ) ;
- scan_155 ( flop_155 QN ) ( flop_156 SI ) ;
- scan_156 ( flop_156 QN ) ( flop_157 SI ) ;
- scan_157 ( flop_157 QN ) ( flop_158 SI ) ;
- scan_158 ( flop_158 QN ) ( flop_159 SI ) ;
- scan_159 ( flop_159 QN ) ( flop_160 SI ) ;
- scan_160 ( flop_160 QN ) ( flop_161 SI ) ;
- scan_161 ( flop_161 QN ) ( flop_162 SI ) ;
- scan_162 ( flop_162 QN ) ( flop_163 SI ) ;
- scan_163 ( flop_163 QN ) ( flop_164 SI ) ;
- scan_164 ( flop_164 QN ) ( flop_165 SI ) ;
- scan_165 ( flop_165 QN ) ( flop_166 SI ) ;
- scan_166 ( flop_166 QN ) ( flop_167 SI ) ;
- scan_167 ( flop_167 QN ) ( flop_168 SI ) ;
- scan_168 ( flop_168 QN ) ( flop_169 SI ) ;
- scan_169 ( flop_169 QN ) ( flop_170 SI ) ;
- scan_170 ( flop_170 QN ) ( flop_171 SI ) ;
- scan_171 ( flop_171 QN ) ( flop_172 SI ) ;
- scan_172 ( flop_172 QN ) ( flop_173 SI ) ;
- scan_173 ( flop_173 QN ) ( flop_174 SI ) ;
- scan_174 ( flop_174 QN ) ( flop_175 SI ) ;
- scan_175 ( flop_175 QN ) ( flop_176 SI ) ;
- scan_176 ( flop_176 QN ) ( flop_177 SI ) ;
- scan_177 ( flop_177 QN ) ( flop_178 SI ) ;
- scan_178 ( flop_178 QN ) ( flop_179 SI ) ;
- scan_179 ( flop_179 QN ) ( flop_180 SI ) ;
- scan_180 ( flop_180 QN ) ( flop_181 SI ) ;
- scan_181 ( flop_181 QN ) ( flop_182 SI ) ;
- scan_182 ( flop_182 QN ) ( flop_183 SI ) ;
- scan_183 ( flop_183 QN ) ( flop_184 SI ) ;
- scan_184 ( flop_184 QN ) ( flop_185 SI ) ;
- scan_185 ( flop_185 QN ) ( flop_186 SI ) ;
- scan_186 ( flop_186 QN ) ( flop_187 SI ) ;
- scan_187 ( flop_187 QN ) ( flop_188 SI ) ;
- scan_188 ( flop_188 QN ) ( flop_189 SI ) ;
- scan_189 ( flop_189 QN ) ( flop_190 SI ) ;
- scan_190 ( flop_190 QN ) ( flop_191 SI ) ;
- scan_191 ( flop_191 QN ) ( flop_192 SI ) ;
- scan_192 ( flop_192 QN ) ( flop_193 SI ) ;
- scan_193 ( flop_193 QN ) ( flop_194 SI ) ;
- scan_194 ( flop_194 QN ) ( flop_195 SI ) ;
- scan_195 ( flop_195 QN ) ( flop_196 SI ) ;
- scan_196 ( flop_196 QN ) ( flop_197 SI ) ;
- scan_197 ( flop_197 QN ) ( flop_198 SI ) ;
- scan_198 ( flop_198 QN ) ( flop_199 SI ) ;
- scan_199 ( flop_199 QN ) ( flop_200 SI ) ;
- scan_200 ( flop_200 QN ) ( flop_201 SI ) ;
- scan_201 ( flop_201 QN ) ( flop_202 SI ) ;
- scan_202 ( flop_202 QN ) ( flop_203 SI ) ;
- scan_203 ( flop_203 QN ) ( flop_204 SI ) ;
- scan_204 ( flop_204 QN ) ( flop_205 SI ) ;
- scan_205 ( flop_205 QN ) ( flop_206 SI ) ;
- scan_206 ( flop_206 QN ) ( flop_207 SI ) ;
- scan_207 ( flop_207 QN ) ( flop_208 SI ) ;
- scan_208 ( flop_208 QN ) ( flop_209 SI ) ;
- scan_209 ( flop_209 QN ) ( flop_210 SI ) ;
- scan_210 ( flop_210 QN ) ( flop_211 SI ) ;
- scan_211 ( flop_211 QN ) ( flop_212 SI ) ;
- scan_212 ( flop_212 QN ) ( flop_213 SI ) ;
- scan_213 ( flop_213 QN ) ( flop_214 SI ) ;
- scan_214 ( flop_214 QN ) ( flop_215 SI ) ;
- scan_215 ( flop_215 QN ) ( flop_216 SI ) ;
- scan_216 ( flop_216 QN ) ( flop_217 SI ) ;
- scan_217 ( flop_217 QN ) ( flop_218 SI ) ;
- scan_218 ( flop_218 QN ) ( flop_219 SI ) ;
- scan_219 ( flop_219 QN ) ( flop_220 SI ) ;
- scan_220 ( flop_220 QN ) ( flop_221 SI ) ;
- scan_221 ( flop_221 QN ) ( flop_222 SI ) ;
- scan_222 ( flop_222 QN ) ( flop_223 SI ) ;
- scan_223 ( flop_223 QN ) ( flop_224 SI ) ;
- scan_224 ( flop_224 QN ) ( flop_225 SI ) ;
- scan_225 ( flop_225 QN ) ( flop_226 SI ) ;
- scan_226 ( flop_226 QN ) ( flop_227 SI ) ;
- scan_227 ( flop_227 QN ) ( flop_228 SI ) ;
- scan_228 ( flop_228 QN ) ( flop_229 SI ) ;
- scan_229 ( flop_229 QN ) ( flop_230 SI ) ;
- scan_230 ( flop_230 QN ) ( flop_231 SI ) ;
- scan_231 ( flop_231 QN ) ( flop_232 SI ) ;
- scan_232 ( flop_232 QN ) ( flop_233 SI ) ;
- scan_233 ( flop_233 QN ) ( flop_234 SI ) ;
- scan_234 ( flop_234 QN ) ( flop_235 SI ) ;
- scan_235 ( flop_235 QN ) ( flop_236 SI ) ;
- scan_236 ( flop_236 QN ) ( flop_237 SI ) ;
- scan_237 ( flop_237 QN ) ( flop_238 SI ) ;
- scan_238 ( flop_238 QN ) ( flop_239 SI ) ;
- scan_239 ( flop_239 QN ) ( flop_240 SI ) ;
- scan_240 ( flop_240 QN ) ( flop_241 SI ) ;
- scan_241 ( flop_241 QN ) ( flop_242 SI ) ;
- scan_242 ( flop_242 QN ) ( flop_243 SI ) ;
- scan_243 ( flop_243 QN ) ( flop_244 SI ) ;
- scan_244 ( flop_244 QN ) ( flop_245 SI ) ;
- scan_245 ( flop_245 QN ) ( flop_246 SI ) ;
- scan_246 ( flop_246 QN ) ( flop_247 SI ) ;
- scan_247 ( flop_247 QN ) ( flop_248 SI ) ;
- scan_248 ( flop_248 QN ) ( flop_249 SI ) ;
- scan_249 ( flop_249 QN ) ( flop_250 SI ) ;
- scan_250 ( flop_250 QN ) ( flop_251 SI ) ;
- scan_251 ( flop_251 QN ) ( flop_252 SI ) ;
- scan_252 ( flop_252 QN ) ( flop_253 SI ) ;
- scan_253 ( flop_253 QN ) ( flop_254 SI ) ;
- scan_254 ( flop_254 QN ) ( flop_255 SI ) ;
- scan_255 ( flop_255 QN ) ( flop_256 SI ) ;
- scan_256 ( flop_256 QN ) ( flop_257 SI ) ;
- scan_257 ( flop_257 QN ) ( flop_258 SI ) ;
- scan_258 ( flop_258 QN ) ( flop_259 SI ) ;
- scan_259 ( flop_259 QN ) ( flop_260 SI ) ;
- scan_260 ( flop_260 QN ) ( flop_261 SI ) ;
- scan_261 ( flop_261 QN ) ( flop_262 SI ) ;
- scan_262 ( flop_262 QN ) ( flop_263 SI ) ;
- scan_263 ( flop_263 QN ) ( flop_264 SI ) ;
- scan_264 ( flop_264 QN ) ( flop_265 SI ) ;
- scan_265 ( flop_265 QN ) ( flop_266 SI ) ;
- scan_266 ( flop_266 QN ) ( flop_267 SI ) ;
- scan_267 ( flop_267 QN ) ( flop_268 SI ) ;
- scan_268 ( flop_268 QN ) ( flop_269 SI ) ;
- scan_269 ( flop_269 QN ) ( flop_270 SI ) ;
- scan_270 ( flop_270 QN ) ( flop_271 SI ) ;
- scan_271 ( flop_271 QN ) ( flop_272 SI ) ;
- scan_272 ( flop_272 QN ) ( flop_273 SI ) ;
- scan_273 ( flop_273 QN ) ( flop_274 SI ) ;
- scan_274 ( flop_274 QN ) ( flop_275 SI ) ;
- scan_275 ( flop_275 QN ) ( flop_276 SI ) ;
- scan_276 ( flop_276 QN ) ( flop_277 SI ) ;
- scan_277 ( flop_277 QN ) ( flop_278 SI ) ;
- scan_278 ( flop_278 QN ) ( flop_279 SI ) ;
- scan_279 ( flop_279 QN ) ( flop_280 SI ) ;
- scan_280 ( flop_280 QN ) ( flop_281 SI ) ;
- scan_281 ( flop_281 QN ) ( flop_282 SI ) ;
- scan_282 ( flop_282 QN ) ( flop_283 SI ) ;
- scan_283 ( flop_283 QN ) ( flop_284 SI ) ;
- scan_284 ( flop_284 QN ) ( flop_285 SI ) ;
- scan_285 ( flop_285 QN ) ( flop_286 SI ) ;
- scan_286 ( flop_286 QN ) ( flop_287 SI ) ;
- scan_287 ( flop_287 QN ) ( flop_288 SI ) ;
- scan_288 ( flop_288 QN ) ( flop_289 SI ) ;
- scan_289 ( flop_289 QN ) ( flop_290 SI ) ;
- scan_290 ( flop_290 QN ) ( flop_291 SI ) ;
- scan_291 ( flop_291 QN ) ( flop_292 SI ) ;
- scan_292 ( flop_292 QN ) ( flop_293 SI ) ;
- scan_293 ( flop_293 QN ) ( flop_294 SI ) ;
- scan_294 ( flop_294 QN ) ( flop_295 SI ) ;
- scan_295 ( flop_295 QN ) ( flop_296 SI ) ;
- scan_296 ( flop_296 QN ) ( flop_297 SI ) ;
- scan_297 ( flop_297 QN ) ( flop_298 SI ) ;
- scan_298 ( flop_298 QN ) ( flop_299 SI ) ;
- scan_299 ( flop_299 QN ) ( flop_300 SI ) ;
- scan_300 ( flop_300 QN ) ( flop_301 SI ) ;
- scan_301 ( flop_301 QN ) ( flop_302 SI ) ;
- scan_302 ( flop_302 QN ) ( flop_303 SI ) ;
- scan_303 ( flop_303 QN ) ( flop_304 SI ) ;
- scan_304 ( flop_304 QN ) ( flop_305 SI ) ;
- scan_305 ( flop_305 QN ) ( flop_306 SI ) ;
- scan_306 ( flop_306 QN ) ( flop_307 SI ) ;
- scan_307 ( flop_307 QN ) ( flop_308 SI ) ;
- scan_308 ( flop_308 QN ) ( flop_309 SI ) ;
- scan_309 ( flop_309 QN ) ( flop_310 SI ) ;
- scan_310 ( flop_310 QN ) ( flop_311 SI ) ;
- scan_311 ( flop_311 QN ) ( flop_312 SI ) ;
- scan_312 ( flop_312 QN ) ( flop_313 SI ) ;
- scan_313 ( flop_313 QN ) ( flop_314 SI ) ;
- scan_314 ( flop_314 QN ) ( flop_315 SI ) ;
- scan_315 ( flop_315 QN ) ( flop_316 SI ) ;
- scan_316 ( flop_316 QN ) ( flop_317 SI ) ;
- scan_317 ( flop_317 QN ) ( flop_318 SI ) ;
- scan_318 ( flop_318 QN ) ( flop_319 SI ) ;
- scan_319 ( flop_319 QN ) ( flop_320 SI ) ;
- scan_320 ( flop_320 QN ) ( flop_321 SI ) ;
- scan_321 ( flop_321 QN ) ( flop_322 SI ) ;
- scan_322 ( flop_322 QN ) ( flop_323 SI ) ;
- scan_323 ( flop_323 QN ) ( flop_324 SI ) ;
- scan_324 ( flop_324 QN ) ( flop_325 SI ) ;
- scan_325 ( flop_325 QN ) ( flop_326 SI ) ;
- scan_326 ( flop_326 QN ) ( flop_327 SI ) ;
- scan_327 ( flop_327 QN ) ( flop_328 SI ) ;
- scan_328 ( flop_328 QN ) ( flop_329 SI ) ;
- scan_329 ( flop_329 QN ) ( flop_330 SI ) ;
- scan_330 ( flop_330 QN ) ( flop_331 SI ) ;
- scan_331 ( flop_331 QN ) ( flop_332 SI ) ;
- scan_332 ( flop_332 QN ) ( flop_333 SI ) ;
- scan_333 ( flop_333 QN ) ( flop_334 SI ) ;
- scan_334 ( flop_334 QN ) ( flop_335 SI ) ;
- scan_335 ( flop_335 QN ) ( flop_336 SI ) ;
- scan_336 ( flop_336 QN ) ( flop_337 SI ) ;
- scan_337 ( flop_337 QN ) ( flop_338 SI ) ;
- scan_338 ( flop_338 QN ) ( flop_339 SI ) ;
- scan_339 ( flop_339 QN ) ( flop_340 SI ) ;
- scan_340 ( flop_340 QN ) ( flop_341 SI ) ;
- scan_341 ( flop_341 QN ) ( flop_342 SI ) ;
- scan_342 ( flop_342 QN ) ( flop_343 SI ) ;
- scan_343 ( flop_343 QN ) ( flop_344 SI ) ;
- scan_344 ( flop_344 QN ) ( flop_345 SI ) ;
- scan_345 ( flop_345 QN ) ( flop_346 SI ) ;
- scan_346 ( flop_346 QN ) ( flop_347 SI ) ;
- scan_347 ( flop_347 QN ) ( flop_348 SI ) ;
- scan_348 ( flop_348 QN ) ( flop_349 SI ) ;
- scan_349 ( flop_349 QN ) ( flop_350 SI ) ;
- scan_350 ( flop_350 QN ) ( flop_351 SI ) ;
- scan_351 ( flop_351 QN ) ( flop_352 SI ) ;
- scan_352 ( flop_352 QN ) ( flop_353 SI ) ;
- scan_353 ( flop_353 QN ) ( flop_354 SI ) ;
- scan_354 ( flop_354 QN ) ( flop_355 SI ) ;
- scan_355 ( flop_355 QN ) ( flop_356 SI ) ;
- scan_356 ( flop_356 QN ) ( flop_357 SI ) ;
- scan_357 ( flop_357 QN ) ( flop_358 SI ) ;
- scan_358 ( flop_358 QN ) ( flop_359 SI ) ;
- scan_359 ( flop_359 QN ) ( flop_360 SI ) ;
- scan_360 ( flop_360 QN ) ( flop_361 SI ) ;
- scan_361 ( flop_361 QN ) ( flop_362 SI ) ;
- scan_362 ( flop_362 QN ) ( flop_363 SI ) ;
- scan_363 ( flop_363 QN ) ( flop_364 SI ) ;
- scan_364 ( flop_364 QN ) ( flop_365 SI ) ;
- scan_365 ( flop_365 QN ) ( flop_366 SI ) ;
- scan_366 ( flop_366 QN ) ( flop_367 SI ) ;
- scan_367 ( flop_367 QN ) ( flop_368 SI ) ;
- scan_368 ( flop_368 QN ) ( flop_369 SI ) ;
- scan_369 ( flop_369 QN ) ( flop_370 SI ) ;
- scan_370 ( flop_370 QN ) ( flop_371 SI ) ;
- scan_371 ( flop_371 QN ) ( flop_372 SI ) ;
- scan_372 ( flop_372 QN ) ( flop_373 SI ) ;
- scan_373 ( flop_373 QN ) ( flop_374 SI ) ;
- scan_374 ( flop_374 QN ) ( flop_375 SI ) ;
- scan_375 ( flop_375 QN ) ( flop_376 SI ) ;
- scan_376 ( flop_376 QN ) ( flop_377 SI ) ;
- scan_377 ( flop_377 QN ) ( flop_378 SI ) ;
- scan_378 ( flop_378 QN ) ( flop_379 SI ) ;
- scan_379 ( flop_379 QN ) ( flop_380 SI ) ;
- scan_380 ( flop_380 QN ) ( flop_381 SI ) ;
- scan_381 ( flop_381 QN ) ( flop_382 SI ) ;
- scan_382 ( flop_382 QN ) ( flop_383 SI ) ;
- scan_383 ( flop_383 QN ) ( flop_384 SI ) ;
- scan_384 ( flop_384 QN ) ( flop_385 SI ) ;
- scan_385 ( flop_385 QN ) ( flop_386 SI ) ;
- scan_386 ( flop_386 QN ) ( flop_387 SI ) ;
- scan_387 ( flop_387 QN ) ( flop_388 SI ) ;
- scan_388 ( flop_388 QN ) ( flop_389 SI ) ;
- scan_389 ( flop_389 QN ) ( flop_390 SI ) ;
- scan_390 ( flop_390 QN ) ( flop_391 SI ) ;
- scan_391 ( flop_391 QN ) ( flop_392 SI ) ;
- scan_392 ( flop_392 QN ) ( flop_393 SI ) ;
- scan_393 ( flop_393 QN ) ( flop_394 SI ) ;
- scan_394 ( flop_394 QN ) ( flop_395 SI ) ;
- scan_395 ( flop_395 QN ) ( flop_396 SI ) ;
- scan_396 ( flop_396 QN ) ( flop_397 SI ) ;
- scan_397 ( flop_397 QN ) ( flop_398 SI ) ;
- scan_398 ( flop_398 QN ) ( flop_399 SI ) ;
- scan_399 ( flop_399 QN ) ( flop_400 SI ) ;
- scan_out[0] ( flop_400 QN ) ( PIN scan_out[0] ) ;
END NETS

END DESIGN
